#!/bin/sh
# ----------------------------------------------------------------------
# stamp.sh    Content hash of a stage's inputs
# ----------------------------------------------------------------------

# The stamp is rewritten only when the hash changes, so that make redoes
# a stage on new content and never on a new date alone.
out=$1
shift
new=$( { for file in "$@"; do cat "$file"; done; printf '%s\n' "$STAMP_TEXT"; } | sha256sum | cut -d' ' -f1 )
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$new" ]; then
  mkdir -p "$(dirname "$out")"
  echo "$new" > "$out"
fi
