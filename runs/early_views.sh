#!/bin/bash
# sub-bank views from a database before route, on placement parasitics,
# for top runs started ahead of the sub-bank's route (t10 to t13)
# usage: runs/early_views.sh DATABASE BUILD THREADS, from the repository root
set -e
database=$1
out=$2
threads=${3:-4}
mkdir -p $out/subbank/logs
cp $database $out/subbank/6_final.odb

# the views and port latency scripts, with estimates in place of the SPEF
for script in views port_latency; do
  sed 's|^read_spef \$build_dir/6_final.spef|estimate_parasitics -placement|' flow/lib/$script.tcl > $out/subbank/early_$script.tcl
  grep -q "estimate_parasitics -placement" $out/subbank/early_$script.tcl
done
cat > $out/subbank/early_lef.tcl <<EOT
read_db $out/subbank/6_final.odb
write_abstract_lef -bloat_occupied_layers $out/subbank/subbank.lef
EOT
openroad -exit -no_init -no_splash -threads $threads -log $out/subbank/logs/lef.log $out/subbank/early_lef.tcl

# one corner a session
sessions=""
for corner in ss tt ff; do
  BUILD=$out BLOCK=subbank CORNER=$corner PORT_DRIVERS=0 THREADS=$threads openroad -exit -no_init -no_splash \
    -threads $threads -log $out/subbank/logs/views_$corner.log $out/subbank/early_views.tcl &
  sessions="$sessions $!"
done
BUILD=$out BLOCK=subbank CORNER=ss THREADS=$threads openroad -exit -no_init -no_splash -threads $threads \
  -log $out/subbank/logs/port_latency_ss.log $out/subbank/early_port_latency.tcl &
sessions="$sessions $!"
for session in $sessions; do
  wait $session
done
