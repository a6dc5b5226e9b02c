#!/bin/bash
# Judging a trial of attempt seven (runs/r23_trunk_hold.rst; the flow does not
# run): the trunk nets given back (scripts/hold_trunks.py unshadow, or the
# mode that HOLD_UNDO names), their wires compared shape for shape with the
# trunk-only route
# (scripts/trunk_shapes.py), the trunk report on the result, then filler
# cells, the final database and its GDS as the flow's base variant in a work
# folder of the trial's own (the other stages linked from a reference
# build), and sign-off's layout and timing items on that final database.
# Usage: trunk_eval.sh TRIAL_DIR SESSION1_ODB REFERENCE_BUILD
# (TRIAL_DIR holds signal.odb from flow/backend/trunk_signal.tcl;
# REFERENCE_BUILD is a build folder with backend/ of the same global route.)
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
T=$(readlink -f "$1"); S1=$(readlink -f "$2"); REF=$(readlink -f "$3")
openroad -python -exit -no_init "$ROOT/scripts/hold_trunks.py" "${HOLD_UNDO:-unshadow}" "$T/signal.odb" "$T/routed.odb" > "$T/restore.log" 2>&1
status=0
openroad -python -exit -no_init "$ROOT/scripts/trunk_shapes.py" --before "$S1" --after "$T/routed.odb" > "$T/shapes.log" 2>&1 || status=1
openroad -python -exit -no_init "$ROOT/scripts/clock_trunks.py" --odb "$T/routed.odb" > "$T/trunks_report.log" 2>&1 || status=1
tail -2 "$T/shapes.log"; tail -2 "$T/trunks_report.log"
W=$T/work; rm -rf "$W"
mkdir -p "$W/results/sky130hd/pqr/base" "$W/logs/sky130hd/pqr/base" "$W/reports/sky130hd/pqr/base"
for f in "$REF"/backend/results/sky130hd/pqr/base/*; do
    case $(basename "$f") in
        5_2_route.odb|5_3_fillcell.odb|5_route.odb|5_route.sdc|6_*) ;;
        *) ln -s "$f" "$W/results/sky130hd/pqr/base/" ;;
    esac
done
cp "$T/routed.odb" "$W/results/sky130hd/pqr/base/5_2_route.odb"
cp -r "$REF/backend/plan" "$REF/backend/objects" "$W/"
ORFS="make --no-print-directory -C $FLOW_HOME -f $FLOW_HOME/Makefile DESIGN_CONFIG=$ROOT/flow/config.mk WORK_HOME=$W PQR_DESIGN=$ROOT/design.json NUM_CORES=4"
$ORFS SKIP_REPORT_METRICS=1 do-5_3_fillcell do-5_route do-5_route.sdc > "$T/finish.log" 2>&1
$ORFS SKIP_REPORT_METRICS=1 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report >> "$T/finish.log" 2>&1 \
    || echo "trunk_eval: the final report stopped" | tee -a "$T/finish.log"
$ORFS do-gds >> "$T/finish.log" 2>&1
test -f "$W/results/sky130hd/pqr/base/6_final.gds"
cd "$ROOT"
signoff run signoff/pqr.toml -D work="$W" -D stage=base/6_final \
    --only drc,lvs,routing,antenna,parasitics,slack,clocks,electrical -j 4 --out "$T/so" > "$T/so.log" 2>&1 || status=1
tail -40 "$T/so.log"
exit $status
