#!/usr/bin/env bash
# Run a bench in the four-state simulator (poppy)
# Usage: tools/four_state_sim.sh FILE_LIST TOP LOG
set -uo pipefail
poppy sim -f "$1" --top "$2" --timescale 1ns/1ps -nospecify --threads 8 > "$3" 2>&1
