#!/usr/bin/env bash
set -euo pipefail

out=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# The platform models exist in RVT alone, so each flavour gets a renamed
# copy. Register outputs get 1 ns of delay, so that the shift does not
# depend on the order in which the simulator settles zero-delay clock
# buffers and gates.
for vt in R L SL; do
    for file in "$models"/asap7sc7p5t_*.v; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_IQ/\1buf #1 (\2, int_fwire_IQ/' \
            "$file" >"$out/${vt}_$(basename "$file")"
    done
done
ls "$out"/*.v >"$out/models.f"
