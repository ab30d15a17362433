# ----------------------------------------------------------------------
# timing.mk    Timer of the own flat timing runs
# ----------------------------------------------------------------------

# laypnr as a plain timer, one thread a session, because the script runs
# its sessions side by side
FLAT_TIMER := laypnr -threads 1 -no_init -no_splash -exit

export FLAT_TIMER
