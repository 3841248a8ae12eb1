#!/usr/bin/env bash
# Compiler launcher for the Verilator builds of the top-level testbench,
# given to Verilator's make as OBJCACHE, so that it runs every compile.
#
# Verilator inlines the bench's tasks into its initial processes, and the
# test selection's process becomes one C++ coroutine of over 200,000 lines.
# g++ 12 did not finish optimizing that one file in 25 minutes at -Os on an
# idle machine, and at -O0 it took 101 s. A C++ file that defines an initial
# process of the bench (a coroutine named _eval_initial__TOP__Vtiming) is
# therefore compiled at -O0, with the precompiled header read as text, since
# a header precompiled at another level is refused. Every other file is
# compiled as the build asks, so the design's evaluation keeps its level.
# Usage: bench_cxx.sh COMPILER ARGUMENTS...
set -u

if [ $# -eq 0 ]; then
  echo "bench_cxx: no compiler command" >&2
  exit 2
fi

source=""
for arg in "$@"; do
  case "$arg" in
    *.cpp) source=$arg ;;
  esac
done

if [ -n "$source" ] && [ -f "$source" ] && \
   grep -q '^VlCoroutine [A-Za-z0-9_]*_eval_initial__TOP__Vtiming[A-Za-z0-9_]*(.*{$' "$source"; then
  args=()
  for arg in "$@"; do
    case "$arg" in
      -O|-O[0-3s]|-Ofast|-Og) args+=(-O0) ;;
      *__pch.h.fast) args+=("${arg%.fast}") ;;
      *) args+=("$arg") ;;
    esac
  done
  echo "bench_cxx: $source holds a bench process, compiled at -O0"
  exec "${args[@]}"
fi
exec "$@"
