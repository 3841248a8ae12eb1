#!/usr/bin/env bash
# Landing checks of Tsavorite-RGE
set -u
cd "$(dirname "$0")/.."

out=build/ci
placed=build/flow/results/sky130hd/tsavorite_rge/base/3_3_place_gp.odb
steps="model-selftest fourstate fourstate-fault signoff-function flow-gp check-placed check-floorplan
  check-floorplan-fault signoff-early scan-shift scan-shift-fault"

# Core shares of the lanes, 15 in all
function_cores=${CI_FUNCTION_CORES:-10}
flow_cores=${CI_FLOW_CORES:-4}
rtl_cores=1

mkdir -p "${out}/steps"
rm -f "${out}/verdicts" "${out}"/lane_*.log "${out}"/steps/*.log

# Print verdicts on the console while each lane writes its own log
exec 3>&1

# Run one named step into its own log, copy that log to the lane's, and
# record the verdict and time
step() {
  local name=$1
  shift
  local log=${out}/steps/${name}.log
  local start=$(date +%s)
  local verdict=passed
  echo "=== ${name}: $*" > "${log}"
  "$@" >> "${log}" 2>&1 || verdict=FAILED
  local line="=== ${name}: ${verdict} in $(( $(date +%s) - start )) s"
  echo "${line}" >> "${log}"
  ( flock 9; cat "${log}" ) 9>> "${out}/lane_${lane}.log"
  echo "${line} (${lane} lane)" >&3
  echo "${lane} ${name} ${verdict} $(( $(date +%s) - start ))" >> "${out}/verdicts"
  [ "${verdict}" = passed ]
}

# Record a step that could not run as failed
not_run() {
  local name=$1
  local line="=== ${name}: FAILED in 0 s, not run: $2"
  echo "${line}"
  echo "${line} (${lane} lane)" >&3
  echo "${lane} ${name} FAILED 0" >> "${out}/verdicts"
}

# Pass when the sign-off verdict is PASS, OPEN or PARTIAL
signoff_ok() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "${log}"
  local status=${PIPESTATUS[0]}
  [ "${status}" -eq 0 ] && grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)" "${log}"
}

# Sign-off's function checks, which build the bench three times
function_lane() {
  step signoff-function signoff_ok "${out}/function.log" run signoff/tsavorite_rge.toml \
    --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}" -j "${function_cores}"
}

# Synthesis to global placement, then three sequences of checks on its
# database side by side: the placed and floorplan checks and the broken
# chain on one core, the scan shift on one and the early sign-off on two
flow_lane() {
  if ! step flow-gp make --no-print-directory synth-report place-gp NUM_CORES="${flow_cores}"; then
    for name in check-placed check-floorplan check-floorplan-fault signoff-early scan-shift scan-shift-fault; do
      not_run "${name}" "flow-gp failed"
    done
    return 1
  fi

  (
    step check-placed make --no-print-directory ci-check-placed
    step check-floorplan make --no-print-directory ci-check-floorplan
    step check-floorplan-fault make --no-print-directory ci-check-floorplan-fault
    step scan-shift-fault python3 scripts/scan_shift.py --odb "${placed}" --break-chain 3 --out build/checks/scan_fault
  ) &
  step scan-shift python3 scripts/scan_shift.py --odb "${placed}" --out build/checks/scan &
  step signoff-early signoff_ok "${out}/early.log" run signoff/tsavorite_rge.toml --early "${placed}" -j 2 &
  wait
}

# The model's self-tests and the four-state run with its fault
rtl_lane() {
  step model-selftest python3 model/test_model.py
  step fourstate python3 scripts/fourstate.py
  step fourstate-fault python3 scripts/fourstate.py --inject-x
}

# Start the lanes
start=$(date +%s)
echo "lanes: function on ${function_cores} cores, flow on ${flow_cores}, rtl on ${rtl_cores}; logs in ${out}"
for lane in function flow rtl; do
  (
    "${lane}_lane"
    echo "${lane} lane-end - $(( $(date +%s) - start ))" >> "${out}/verdicts"
  ) > "${out}/lane_${lane}.log" 2>&1 &
done
wait

# Summary: every step's verdict and time, each lane's end and the whole run
echo
passed=0
failed=0
failures=()
for lane in function flow rtl; do
  while read -r _ name verdict seconds; do
    printf "%-8s %-22s %-7s %5s s\n" "${lane}" "${name}" "${verdict}" "${seconds}"
  done < <(grep "^${lane} " "${out}/verdicts" | grep -v " lane-end ")
  ended=$(grep "^${lane} lane-end " "${out}/verdicts" | cut -d" " -f4)
  echo "${lane} lane ended at ${ended:-?} s (log ${out}/lane_${lane}.log)"
done
for name in ${steps}; do
  if grep -q " ${name} passed " "${out}/verdicts"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("${name}")
  fi
done
echo "whole run: $(( $(date +%s) - start )) s"
if [ "${failed}" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
