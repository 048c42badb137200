#!/bin/sh
# Rewrite the stamp only when the hash changes, so that its date follows the
# content of the files (and of STAMP_TEXT) and not their checkout.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
hash=$({ sha256sum "$@"; printf '%s\n' "${STAMP_TEXT:-}"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
echo "$stamp"
