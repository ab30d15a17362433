# ----------------------------------------------------------------------
# swap_windows.sed    Bench figures with full-load and idle swapped
# ----------------------------------------------------------------------

s/^FIGURE full_/FIGURE swapped_/
s/^FIGURE idle_/FIGURE full_/
s/^FIGURE swapped_/FIGURE idle_/
