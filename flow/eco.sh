#!/usr/bin/env bash
# Timing ECO stage: functional repair, then shift-mode hold repair, each on
# parasitics extracted in a session of its own, then the final views. Between
# them, the functional timing of the repaired database is reported and its
# setup-critical nets are listed for the shift step to leave alone.
set -euo pipefail

dir=$FLOW_DIR
openroad="openroad -no_init -no_splash -exit -threads $THREADS"

eco() {
  echo "== eco step $*"
  env "$@" $openroad flow/eco.tcl
}

eco ECO_STEP=extract ECO_IN=$dir/13_finish.odb ECO_SPEF=$dir/14_eco_func.spef
eco ECO_STEP=func ECO_IN=$dir/13_finish.odb ECO_SPEF=$dir/14_eco_func.spef ECO_OUT=$dir/14_eco_func.odb
# A step that repaired nothing copies its database, whose parasitics are known
if cmp -s "$dir/13_finish.odb" "$dir/14_eco_func.odb"; then
  cp "$dir/14_eco_func.spef" "$dir/14_eco_shift.spef"
else
  eco ECO_STEP=extract ECO_IN=$dir/14_eco_func.odb ECO_SPEF=$dir/14_eco_shift.spef
fi
eco ECO_STEP=guard ECO_IN=$dir/14_eco_func.odb ECO_SPEF=$dir/14_eco_shift.spef ECO_GUARD=$dir/14_eco_guard_nets.txt
eco ECO_STEP=shift ECO_MODE=shift ECO_IN=$dir/14_eco_func.odb ECO_SPEF=$dir/14_eco_shift.spef ECO_OUT=$dir/14_eco_shift.odb \
  ECO_GUARD=$dir/14_eco_guard_nets.txt
eco ECO_STEP=final ECO_IN=$dir/14_eco_shift.odb
eco ECO_STEP=report ECO_MODE=shift ECO_IN=$dir/final.odb ECO_SPEF=$dir/final.spef
