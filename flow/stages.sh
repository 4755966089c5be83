#!/usr/bin/env bash
# ============================================================================
# stages.sh : flow stages rerun only on changed content
# ============================================================================
# Usage: FLOW_MAKE='make -f ... ' RESULTS_DIR=... flow/stages.sh LAST_STAGE
#
# Each stage has a key: the hash of its input databases, its hook scripts,
# the flow settings and the flow's command line. A stage whose key matches
# the one stored at its last run is skipped, so a change that leaves a
# database unchanged stops there. File dates play no part.
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
last=${1:?last stage}
results=${RESULTS_DIR:?}
keys=$results/.keys
times=$results/stage_times.tsv
mkdir -p "$keys"

common=("$project/flow/config.mk" "$project/flow/stages.sh")

# A speed grade adds its own settings and reads its own constraints
config=${STAGE_CONFIG:-$project/flow/config.mk}
[ "$config" = "$project/flow/config.mk" ] || common+=("$config")
for file in ${STAGE_FILES:-}; do common+=("$project/$file"); done
sdc=${STAGE_SDC_DIR:-constraints}

# stage | make targets | inputs in results | hook files | outputs in results
stages=(
  "1_synth|do-1_synth|1_2_yosys.v 1_2_yosys.sdc|$sdc/flow.sdc $sdc/func.sdc|1_synth.odb 1_synth.sdc"
  "2_1_floorplan|do-2_1_floorplan|1_synth.odb 1_synth.sdc|flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl|2_1_floorplan.odb 2_1_floorplan.sdc"
  "2_2_floorplan_macro|do-2_2_floorplan_macro|2_1_floorplan.odb 2_1_floorplan.sdc|flow/macros.tcl|2_2_floorplan_macro.odb"
  "2_3_floorplan_tapcell|do-2_3_floorplan_tapcell|2_2_floorplan_macro.odb|flow/tapcell.tcl|2_3_floorplan_tapcell.odb"
  "2_4_floorplan_pdn|do-2_4_floorplan_pdn|2_3_floorplan_tapcell.odb|flow/pdn.tcl|2_4_floorplan_pdn.odb"
  "2_floorplan|do-2_floorplan do-2_floorplan.sdc|2_4_floorplan_pdn.odb 2_1_floorplan.sdc||2_floorplan.odb 2_floorplan.sdc"
  "3_1_place_gp_skip_io|do-3_1_place_gp_skip_io|2_floorplan.odb 2_floorplan.sdc||3_1_place_gp_skip_io.odb"
  "3_2_place_iop|do-3_2_place_iop|3_1_place_gp_skip_io.odb||3_2_place_iop.odb"
  "3_3_place_gp|do-3_3_place_gp|3_2_place_iop.odb 2_floorplan.sdc|flow/scan_stitch.tcl|3_3_place_gp.odb scan_chains.tsv"
  "3_4_place_resized|do-3_4_place_resized|3_3_place_gp.odb 2_floorplan.sdc||3_4_place_resized.odb"
  "3_5_place_dp|do-3_5_place_dp|3_4_place_resized.odb||3_5_place_dp.odb"
  "3_place|do-3_place do-3_place.sdc|3_5_place_dp.odb 2_floorplan.sdc||3_place.odb 3_place.sdc"
  "4_1_cts|do-4_1_cts|3_place.odb 3_place.sdc|flow/clock_trunk.tcl flow/post_cts.tcl flow/sram_clocks.tcl flow/scan_order.tcl $sdc/flow.sdc $sdc/func.sdc tools/flow.mk tools/trunk_layers.tcl|4_1_cts.odb 4_cts.sdc"
  "4_cts|do-4_cts|4_1_cts.odb||4_cts.odb"
  "5_1_grt|do-5_1_grt|4_cts.odb 4_cts.sdc|flow/route_guards.tcl|5_1_grt.odb 5_1_grt.sdc"
  "5_2_route|do-5_2_route|5_1_grt.odb 5_1_grt.sdc||5_2_route.odb"
  "5_3_fillcell|do-5_3_fillcell|5_2_route.odb 5_1_grt.sdc||5_3_fillcell.odb"
  "5_route|do-5_route do-5_route.sdc|5_3_fillcell.odb 5_1_grt.sdc||5_route.odb 5_route.sdc"
  "6_1_fill|do-6_1_fill do-6_1_fill.sdc do-6_final.sdc|5_route.odb 5_route.sdc||6_1_fill.odb 6_1_fill.sdc 6_final.sdc"
  "6_report|do-6_report|6_1_fill.odb 6_1_fill.sdc|flow/final_report.tcl|6_final.odb 6_final.def 6_final.v"
  "6_gds|do-gds|6_final.def||6_final.gds"
)

key_of() {
  local inputs=$1 hooks=$2 file
  {
    printf '%s\n' "$FLOW_MAKE"
    for file in $inputs; do sha256sum < "$results/$file"; done
    for file in $hooks; do sha256sum < "$project/$file"; done
    for file in "${common[@]}"; do sha256sum < "$file"; done
  } | sha256sum | cut -d' ' -f1
}

found=0
for entry in "${stages[@]}"; do
  IFS='|' read -r stage targets inputs hooks outputs <<< "$entry"

  for file in $inputs; do
    [ -f "$results/$file" ] || { echo "stages.sh: $stage needs $results/$file" >&2; exit 1; }
  done

  key=$(key_of "$inputs" "$hooks")
  current=1
  [ -f "$keys/$stage" ] && [ "$(cat "$keys/$stage")" = "$key" ] || current=0
  for file in $outputs; do [ -f "$results/$file" ] || current=0; done

  if [ $current = 1 ]; then
    echo "stages.sh: $stage is up to date"
  else
    rm -f "$keys/$stage"
    start=$(date +%s)
    # shellcheck disable=SC2086
    $FLOW_MAKE $targets
    seconds=$(( $(date +%s) - start ))
    echo "$key" > "$keys/$stage"
    touch "$times"
    grep -v "^$stage	" "$times" > "$times.new" || true
    printf '%s\t%s\n' "$stage" "$seconds" >> "$times.new"
    mv "$times.new" "$times"
    echo "stages.sh: $stage took $seconds s"
  fi

  if [ "$stage" = "$last" ]; then found=1; break; fi
done

[ $found = 1 ] || { echo "stages.sh: no stage $last" >&2; exit 1; }
