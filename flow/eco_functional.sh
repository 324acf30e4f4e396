#!/usr/bin/env bash
# Functional ECO of release 1.3 on release 1.2's final database
# (flow/eco_functional.tcl says what each step does): the patch applied with
# a functional repair, then on extracted parasitics the hold repair of each
# mode, the fill last, then flow/eco.tcl's final and report steps, as in
# release 1.2's flow.
# Environment: FLOW_DIR (the ECO's folder), ECO_START_DIR (release 1.2's flow
# folder), ECO_PATCH, THREADS.
set -euo pipefail

dir=$FLOW_DIR
start=$ECO_START_DIR
openroad="openroad -no_init -no_splash -exit -threads $THREADS"

step() {
  echo "== eco step $*"
  env "$@" $openroad flow/eco_functional.tcl
}

step ECO_STEP=apply ECO_IN=$start/final.odb ECO_SPEF=$start/final.spef ECO_PATCH=$ECO_PATCH ECO_OUT=$dir/21_eco_apply.odb
step ECO_STEP=extract ECO_IN=$dir/21_eco_apply.odb ECO_SPEF=$dir/21_eco_apply.spef
step ECO_STEP=hold ECO_MODE=func ECO_FILL=0 ECO_IN=$dir/21_eco_apply.odb ECO_SPEF=$dir/21_eco_apply.spef \
  ECO_SCOPE=$dir/reports/21_eco_apply_nets.txt ECO_OUT=$dir/22_eco_hold_func.odb
step ECO_STEP=extract ECO_IN=$dir/22_eco_hold_func.odb ECO_SPEF=$dir/22_eco_hold_func.spef
step ECO_STEP=hold ECO_MODE=shift ECO_FILL=1 ECO_IN=$dir/22_eco_hold_func.odb ECO_SPEF=$dir/22_eco_hold_func.spef \
  ECO_SCOPE="$dir/reports/21_eco_apply_nets.txt $dir/reports/22_eco_hold_func_nets.txt" ECO_OUT=$dir/22_eco_hold_shift.odb
echo "== eco step final"
env ECO_STEP=final ECO_IN=$dir/22_eco_hold_shift.odb $openroad flow/eco.tcl
for mode in func shift; do
  echo "== eco step report $mode"
  env ECO_STEP=report ECO_MODE=$mode ECO_IN=$dir/final.odb ECO_SPEF=$dir/final.spef $openroad flow/eco.tcl
done
