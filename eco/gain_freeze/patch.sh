#!/usr/bin/env bash
# The patch from the released layout's netlist and the patched synthesis netlist.
set -euo pipefail
out=build/gain_freeze

# BASE
# The patch applies to release 1.0 only: both levels' GDS must be the released ones.
if ! sha256sum --check --quiet eco/gain_freeze/released.sha256; then
  echo "patch.sh: the released top or chain in build/ is not release 1.0 (eco/gain_freeze/released.sha256)" >&2
  exit 1
fi
for side in released patched; do
  netlist=build/afton_agc/final.v
  [ $side = patched ] && netlist=$out/synth.v
  NETLIST=$netlist JSON=$out/$side.json yosys -q -c eco/gain_freeze/netlist_json.tcl
done
SLACK_FILE=$out/released_slack.txt openroad -no_init -no_splash -threads "$THREADS" -exit eco/gain_freeze/slack.tcl
python3 eco/gain_freeze/cones.py $out/released.json $out/patched.json --endpoints eco/gain_freeze/endpoints.txt \
  --slack $out/released_slack.txt --critical 0.8 \
  --liberty "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" --inserted 'scan_out*' \
  --tcl $out/patch.tcl --report $out/reports/cones.txt --aliases $out/aliases.txt
python3 eco/gain_freeze/rename.py $out/synth.v $out/aliases.txt $out/synth_named.v
rm -f $out/released.json $out/patched.json
