#!/usr/bin/env bash
# Lays out the released RTL, model and testbench under build/gain_freeze/src and applies the gain freeze patch.
# Reruns only when the patch or a released source changes (content hash).
set -euo pipefail
out=build/gain_freeze
src=$out/src
patch_file=eco/gain_freeze/gain_freeze.patch
mkdir -p "$out"

hash=$( { for file in "$patch_file" eco/gain_freeze/sources.sh design.json $(git ls-files rtl model tb 2>/dev/null || find rtl model tb -type f | sort); do
  printf '%s\n' "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1 )
if [ -f "$out/sources.stamp" ] && [ "$(cat "$out/sources.stamp")" = "$hash" ]; then
  echo "gain_freeze sources: up to date"
  exit 0
fi
rm -rf "$src" "$out/sources.stamp"
mkdir -p "$src"
cp -r rtl model tb design.json "$src"/
find "$src" -name __pycache__ -prune -exec rm -rf {} +
patch --no-backup-if-mismatch -p1 -d "$src" < "$patch_file"
if find "$src" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "gain_freeze sources: the patch left rejects" >&2
  exit 1
fi

# DESIGN DESCRIPTION
# The patched design's files, bench and model are the copies, and everything else is the release's.
python3 - "$src" "$out/design.json" <<'PY'
import json, sys
src, target = sys.argv[1], sys.argv[2]
design = json.load(open(f"{src}/design.json"))
design["files"] = [f"{src}/{f}" for f in design["files"]]
design["bench"]["files"] = [f"{src}/{f}" for f in design["bench"]["files"]]
design["model"] = f"{src}/{design['model']}"
json.dump(design, open(target, "w"), indent=2)
PY
echo "$hash" > "$out/sources.stamp"
echo "gain_freeze sources: patched copy in $src"
