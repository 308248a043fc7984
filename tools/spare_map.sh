#!/usr/bin/env bash
# Maps one patch of a metal-only fix onto the spare masters: LIBERTY TOP VERILOG OUT.
set -euo pipefail
gatesyn --top "$2" --lib "$1" --threads 1 --same-polarity -o "$4" "$3"
