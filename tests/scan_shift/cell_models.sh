#!/bin/sh
# Cell models at every threshold: OUT_DIR
# The kit models its RVT cells only. The LVT and SLVT cells behave alike, so we take run-time
# copies with the suffix changed; the UDPs stay guarded by the kit's own ifdefs.
set -e
out=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
    name=$(basename "$file")
    cp "$file" "$out/$name"
    for vt in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$out/$(echo "$name" | sed "s/_RVT_/_${vt}VT_/")"
    done
done
echo "cell models: $(ls "$out" | wc -l) files in $out"
