#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every bench run of design.json
# Usage: scripts/run_bench.sh [DESIGN_FILE], default design.json, from the project root
# RGE_BENCH_OUT names the build folder, RGE_BENCH_RUNS replaces the runs
# (plusargs, one run per ';'), RGE_BENCH_CHANNELS builds the top with another
# CHANNELS, and RGE_BENCH_BUILD=0 runs the bench already built there.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${RGE_BENCH_OUT:-build/bench}
mkdir -p "$out/logs"

# Hold the build folder, because two runs there would overwrite each other's bench
exec 9> "$out/.lock"
if ! flock -n 9; then
  echo "run_bench: $out is in use by another run"
  exit 2
fi

design=${1:-design.json}
if [ ! -f "$design" ]; then
  echo "run_bench: $design not found"
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "run_bench: PDK_ROOT is not set"
  exit 2
fi

# Read sources, bench files and runs from the design file, which must name no missing file
settings=$(python3 - "$design" <<'EOF'
import shlex, sys
sys.path.insert(0, "scripts")
import design_file
try:
    d, path = design_file.load(sys.argv[1])
except design_file.InputError as error:
    print(f"run_bench: {error}", file=sys.stderr)
    sys.exit(2)
b = d["bench"]
def arr(name, items):
    print(name + "=(" + " ".join(shlex.quote(x) for x in items) + ")")
arr("rtl_files", d.get("files") or [])
arr("bench_files", b.get("files") or [])
arr("incs", (d.get("inc") or []) + (b.get("inc") or []))
arr("defines", (d.get("defines") or []) + (b.get("defines") or []))
arr("runs", b.get("plusargs") or [])
print("bench_top=" + shlex.quote(b["top"]))
print("period=" + shlex.quote(str(d["clocks"][0]["period_ns"])))
print("timescale=" + shlex.quote(b.get("timescale") or "1ns/1ps"))
print("models_folder=" + shlex.quote(design_file.shown(design_file.models_folder(d))))
EOF
) || exit 2
eval "$settings"

if [ -n "${RGE_BENCH_RUNS:-}" ]; then
  IFS=';' read -r -a runs <<< "$RGE_BENCH_RUNS"
fi

# Copy the top with another CHANNELS, since the bench may not override it
if [ -n "${RGE_BENCH_CHANNELS:-}" ]; then
  mkdir -p "$out/src"
  for i in "${!rtl_files[@]}"; do
    case "${rtl_files[$i]}" in
      */tsavorite_rge.sv)
        sed -E "s/^(  parameter int CHANNELS = )[0-9]+/\1$RGE_BENCH_CHANNELS/" "${rtl_files[$i]}" \
          > "$out/src/tsavorite_rge.sv"
        if ! grep -q "parameter int CHANNELS = $RGE_BENCH_CHANNELS\$" "$out/src/tsavorite_rge.sv"; then
          echo "run_bench: no CHANNELS parameter to set in ${rtl_files[$i]}"
          exit 2
        fi
        rtl_files[$i]="$out/src/tsavorite_rge.sv"
        echo "run_bench: CHANNELS = $RGE_BENCH_CHANNELS"
        ;;
    esac
  done
fi

if [ ${#runs[@]} -eq 0 ]; then
  echo "run_bench: $design lists no bench runs"
  exit 2
fi

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models=()
for model in "$models_folder"/*.v; do
  [ -f "$model" ] || continue
  case " ${bench_files[*]} " in
    *" $model "*) ;;
    *) models+=("$model") ;;
  esac
done
options=()
for inc in "${incs[@]}"; do
  options+=("-I$inc")
done
for define in "${defines[@]}"; do
  options+=("-D$define")
done

# Build, or reuse a bench built from the same design file
design_path=$(realpath "$design")
if [ "${RGE_BENCH_BUILD:-1}" = 0 ] && [ -x "$out/obj/bench" ]; then
  built_from=$(cat "$out/obj/design_file" 2>/dev/null || echo "an unrecorded design file")
  if [ -f "$out/obj/design_file" ] && [ "$built_from" != "$design_path" ]; then
    echo "run_bench: the bench in $out was built from $built_from, not from $design_path"
    exit 2
  fi
  echo "run_bench: using the bench built in $out from $built_from"
else
  echo "run_bench: building $bench_top from $design into $out"
  rm -rf "$out/obj"
  # scripts/bench_cxx.sh compiles the bench's processes at -O0
  if ! verilator --binary --timing -j 3 -Wno-fatal --timescale "$timescale" \
      -MAKEFLAGS "OBJCACHE=$root/scripts/bench_cxx.sh" \
      -DFUNCTIONAL -DUNIT_DELAY=#0 "${options[@]}" \
      --top-module "$bench_top" -Mdir "$out/obj" -o bench \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${models[@]}" \
      "${rtl_files[@]}" "${bench_files[@]}" > "$out/logs/build.log" 2>&1; then
    tail -30 "$out/logs/build.log"
    echo "run_bench: build failed"
    exit 1
  fi
  echo "$design_path" > "$out/obj/design_file"
fi

# Run each entry from the project root
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/$(echo "$name" | tr ',=/' '___').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" $run "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -q -E 'BENCH FAIL|%Error|\$error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  grep '^FIGURE' "$log"
  printf '%-40s %-5s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$last"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
