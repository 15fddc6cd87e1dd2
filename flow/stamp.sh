#!/bin/sh
# ==============================================================================
# stamp.sh : rewrite a stamp only when its inputs' content changes
# ==============================================================================

# Usage: stamp.sh STAMP SETTINGS FILE...
stamp=$1
settings=$2
shift 2
for file in "$@"; do
    [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done
hash=$( { echo "$settings"; sha256sum "$@"; } | sha256sum | cut -d" " -f1 )
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
fi
