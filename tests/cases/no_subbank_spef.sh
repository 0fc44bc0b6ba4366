#!/bin/bash
set -eu

views=${VIEWS:-${BUILD:-build}}
case_dir=${BUILD:-build}/checks/cases/no_subbank_spef

# both netlists and the top's parasitics, but none for the sub-bank
rm -rf "$case_dir"
mkdir -p "$case_dir/subbank" "$case_dir/bank"
ln -s "$(realpath "$views/subbank/6_final.v")" "$case_dir/subbank/6_final.v"
ln -s "$(realpath "$views/bank/6_final.v")" "$case_dir/bank/6_final.v"
ln -s "$(realpath "$views/bank/6_final.spef")" "$case_dir/bank/6_final.spef"
echo "$case_dir"
