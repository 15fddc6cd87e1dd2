#!/bin/sh
# ==============================================================================
# stamp.sh : rewrite a stamp only when its inputs' content changes
# ==============================================================================

# Usage: stamp.sh STAMP SETTINGS FILE...
#        stamp.sh --check STAMP PRODUCT SETTINGS FILE...
#
# The first form writes the hash of SETTINGS and of the files' content to STAMP
# when it differs from the hash there, and keeps SETTINGS beside it in
# STAMP.settings. The second form writes nothing: it fails, with a line that
# names PRODUCT, when the stamp is missing, when the hash of the files' content
# under the settings that the stamp was written with differs from the stamp, or
# when PRODUCT is missing or older than the stamp, that is whenever make would
# start the stage again. SETTINGS stand in for a stamp written before the
# settings were kept. Own checks use it, so that a check run with another
# thread count than the build reads the build as it is.

hash_of() {
    { echo "$1"; shift; sha256sum "$@"; } | sha256sum | cut -d" " -f1
}

if [ "$1" = "--check" ]; then
    stamp=$2
    product=$3
    settings=$4
    shift 4
    for file in "$@"; do
        [ -f "$file" ] || { echo "stale: $product (input $file is missing)"; exit 1; }
    done
    [ -f "$stamp" ] || { echo "stale: $product (no stamp $stamp: the stage never ran)"; exit 1; }
    [ -f "$stamp.settings" ] && settings=$(cat "$stamp.settings")
    if [ "$(cat "$stamp")" != "$(hash_of "$settings" "$@")" ]; then
        echo "stale: $product (the content of its inputs changed since the stage ran; stamp $stamp)"
        exit 1
    fi
    [ -e "$product" ] || { echo "stale: $product (missing)"; exit 1; }
    if [ "$stamp" -nt "$product" ]; then
        echo "stale: $product (older than its stamp $stamp)"
        exit 1
    fi
    exit 0
fi

stamp=$1
settings=$2
shift 2
for file in "$@"; do
    [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done
hash=$(hash_of "$settings" "$@")
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
fi
if [ ! -f "$stamp.settings" ] || [ "$(cat "$stamp.settings")" != "$settings" ]; then
    echo "$settings" > "$stamp.settings"
fi
