#!/bin/bash
set -euo pipefail

level=${LEVEL:?LEVEL is dmp_lane or dmp_top}
db=${DB:?DB is the stitched database}
out=${OUT:-build/scan_shift/$level}
simulator=${SIM:-verilator}
openroad="openroad -no_init -exit -threads ${THREADS:-2}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

if [ "$simulator" != verilator ] && [ "$simulator" != icarus ]; then
  echo "NOT-RUN scan_shift $level: SIM is verilator or icarus"
  exit 1
fi
if [ ! -f "$db" ]; then
  echo "NOT-RUN scan_shift $level: no database $db"
  exit 1
fi
if [ "$level" = dmp_top ] && [ ! -f "${LANE_DB:-}" ]; then
  echo "NOT-RUN scan_shift $level: no lane database LANE_DB"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# cell models for every threshold flavour
# the kit ships RVT models only, so the other flavours are renamed copies. the specify blocks are dropped,
# the delayed inputs of their timing checks are tied to the pins and the notifiers become constants.
# flops must not race through the zero-delay clock buffers, so for Icarus each flop output gets 50 ps of
# delay. in Verilator that delay is a timed event per flop, slow to build and run, so there the flop
# primitive becomes a nonblocking assignment, which its scheduler applies once the clock tree has settled.
if [ "$simulator" = verilator ]; then
  flop='s/^\(\s*\)altos_dff (\(\w*\), [^,]*, \(\w*\), \(\w*\), \w*);/'
  flop+='\1reg \2_state;\n\1always @(posedge \3) \2_state <= \4;\n\1assign \2 = \2_state;/'
else
  flop='s/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /'
fi
for tag in R L SL; do
  for file in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    sed -e '/^\s*specify/,/^\s*endspecify/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" -e "$flop" \
      -e '/^\s*reg notifier;/d' -e "s/\bnotifier\b/1'b0/" "$file" |
    awk '{ print }
      /^[ \t]*wire delayed_/ {
        gsub(/wire|[,;]/, " ")
        for (i = 1; i <= NF; i++) {
          if ($i ~ /^delayed_[A-Za-z0-9]+$/) {
            printf "\tassign %s = %s;\n", $i, substr($i, 9)
          }
        }
      }'
  done
done > "$out/cells.v"
if [ "$simulator" = verilator ] && ! grep -q '_state <= ' "$out/cells.v"; then
  echo "NOT-RUN scan_shift $level: no flop model was rewritten for Verilator"
  exit 1
fi

# netlists and chain lengths
netlists=()
if [ "$level" = dmp_top ]; then
  OUT=$out/dmp_lane DB=$LANE_DB CHAIN_REPORT=${LANE_CHAIN_REPORT:-build/dmp_lane/reports/5_1_scan.txt} \
    $openroad scripts/scan_shift.tcl > "$out/trace_dmp_lane.log" 2>&1 || { grep -E "^(chain|FAIL|Error)" "$out/trace_dmp_lane.log"; exit 1; }
  netlists+=("$out/dmp_lane/dmp_lane.v")
  export BLOCK_CHAINS="dmp_lane $out/dmp_lane/chains.txt"
fi
OUT=$out/$level CHAIN_REPORT=${CHAIN_REPORT:-build/$level/reports/5_1_scan.txt} \
  $openroad scripts/scan_shift.tcl > "$out/trace_$level.log" 2>&1 || { grep -E "^(chain|FAIL|Error)" "$out/trace_$level.log"; exit 1; }
grep '^chain' "$out/trace_$level.log"
netlists+=("$out/$level/$level.v")

# simulation
plusargs=$(awk '{printf "+length%s=%s +inverting%s=%s ", $2, $4, $2, $6}' "$out/$level/chains.txt")
defines=
if [ "$level" = dmp_top ]; then
  defines=-DTOP
fi
sources=(tb/scan_shift_tb.sv "${netlists[@]}" tb/models/fakeram_256x128.sv "$out/cells.v")
case $simulator in
  verilator)
    verilator --binary --timing -j 4 -Wno-PINMISSING --top-module scan_shift_tb -Mdir "$out/verilator" \
      $defines "${sources[@]}" > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 1; }
    "$out/verilator/Vscan_shift_tb" $plusargs | tee "$out/shift.log"
    ;;
  icarus)
    iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb $defines "${sources[@]}" > "$out/compile.log" 2>&1 \
      || { tail -20 "$out/compile.log"; exit 1; }
    vvp -n "$out/shift.vvp" $plusargs | tee "$out/shift.log"
    ;;
esac
grep -q '^scan_shift: PASS' "$out/shift.log"
