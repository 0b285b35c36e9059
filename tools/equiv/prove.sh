#!/usr/bin/env bash
# Settings come from tools/equiv.mk: LEVEL, WORK, DATABASE, RTL, LIBS,
# BLACKBOXES, CLOCKS, BUDGET, THREADS, the three tool commands and the
# flow's synthesis settings.
set -uo pipefail
root=$PWD
tools=$root/tools/equiv
rm -rf "$WORK"
mkdir -p "$WORK/in/stages"
work=$(cd -P "$WORK" && pwd)
log=$work/result.log

# One item line and the summary, then the end of the run
finish() {
  echo "$1" > "$log"
  case "$1" in
    PASS*) echo "equivalence check of $LEVEL: every item passed" >> "$log" ;;
    *) echo "equivalence check of $LEVEL: 1 items failed" >> "$log" ;;
  esac
  cat "$log"
  exit 0
}

# SYNTHESIS WITH STAGES
# The same settings as the flow's synthesis give the same netlist, so the
# stages guide the proof of the flow's netlist.
start=$SECONDS
EQUIV_STAGES=$work/in/stages SYNTH_NETLIST=$work/in/synth.v SYNTH_REPORTS=$work \
  $GATESYN "$tools/stages.tcl" > "$work/synth.log" 2>&1 \
  || finish "FAIL $LEVEL.equivalence  synthesis with stages failed, see $work/synth.log"
synth_seconds=$((SECONDS - start))
if cmp -s "$work/in/synth.v" "$root/build/$LEVEL/1_synth.v"; then
  hints="stages from the flow's netlist"
else
  hints="stages from a netlist that differs from build/$LEVEL/1_synth.v"
fi

# CANDIDATE
if [ -n "$DATABASE" ]; then
  EQUIV_DB=$DATABASE EQUIV_NETLIST=$work/in/net.v \
    $LAYPNR -exit -no_splash "$tools/netlist.tcl" > "$work/netlist.log" 2>&1 \
    || finish "FAIL $LEVEL.equivalence  no netlist from $DATABASE, see $work/netlist.log"
  stitched=$(cat "$work/in/net.v.stitched")
  candidate=$DATABASE
else
  cp "$root/build/$LEVEL/1_synth.v" "$work/in/net.v" \
    || finish "FAIL $LEVEL.equivalence  no netlist in build/$LEVEL"
  stitched=0
  candidate=build/$LEVEL/1_synth.v
fi

# REFERENCE
options=()
for lib in $LIBS; do
  options+=(--lib "$lib")
done
for box in $BLACKBOXES; do
  options+=(--blackbox "$box")
done
if [ "$stitched" = 1 ]; then
  options+=(--remove-port scan_out)
fi
$GATESYN ref --top "$LEVEL" "${options[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL \
  > "$work/ref.log" 2>&1 \
  || finish "FAIL $LEVEL.equivalence  no reference, see $work/ref.log"

# JOB
quoted_libs=$(for lib in $LIBS; do printf "'%s', " "$(readlink -f "$lib")"; done)
sed -e "s|@TOP@|$LEVEL|" -e "s|@LIBS@|${quoted_libs%, }|" -e "s|@CLOCKS@|$(echo $CLOCKS | sed 's/ /, /g')|" \
  -e "s|@BUDGET@|$BUDGET|" -e "s|@THREADS@|$THREADS|" "$tools/job.yaml" > "$work/job.yaml"

# PROOF
start=$SECONDS
(cd "$work" && $EQCHECK --config job.yaml > eqcheck.out 2>&1)
status=$?
proof_seconds=$((SECONDS - start))
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -1 | cut -c1-240)
times="synthesis $synth_seconds s, proof $proof_seconds s"
if [ $status -eq 0 ]; then
  finish "PASS $LEVEL.equivalence  $candidate equals the RTL ($times, $hints)"
fi
finish "FAIL $LEVEL.equivalence  $candidate, exit $status ($times): ${verdict:-no verdict, see $work/eqcheck.out}"
