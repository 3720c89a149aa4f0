#!/bin/bash
# ECO stage of one level: repair on the routed level's extraction, route again, extract the result and judge it on
# those wires (slew at SS, setup at SS, hold at FF). A round that fails the judge gets a second round from its own
# extraction; the stage fails if the second fails too. Environment as for flow/eco.tcl; OPENROAD is
# the OpenROAD command line and OUT_DIR the level's build folder.
set -u
reports=$OUT_DIR/reports
openroad_run() {
  local log=$1 script=$2
  $OPENROAD -log "$OUT_DIR/$log" "$script" > /dev/null
}

EXTRACT_STAGE=route openroad_run extract.log flow/extract.tcl || exit 1
: > "$reports/eco.summary"
from=route
for round in 1 2; do
  to=eco$round
  ECO_FROM=$from ECO_TO=$to openroad_run $to.log flow/eco.tcl || exit 1
  EXTRACT_STAGE=$to openroad_run extract_$to.log flow/extract.tcl || exit 1
  { echo "round $round"; cat "$reports/$to.summary"; } >> "$reports/eco.summary"
  if JUDGE_STAGE=$to openroad_run judge_$to.log flow/eco_judge.tcl; then
    grep '^eco judge' "$OUT_DIR/judge_$to.log" | tee -a "$reports/eco.summary"
    cp "$OUT_DIR/$to.odb" "$OUT_DIR/eco.odb"
    exit 0
  fi
  grep '^eco judge' "$OUT_DIR/judge_$to.log" | tee -a "$reports/eco.summary"
  from=$to
done
echo "eco: the second round fails the judge too, see $reports/eco2_judge.rpt" | tee -a "$reports/eco.summary"
exit 1
