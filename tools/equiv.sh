#!/usr/bin/env bash
# ============================================================================
# equiv.sh  --  eqcheck of a placed netlist against the RTL
# ============================================================================
# Words: top, netlist, synthesis stages, work folder, then the RTL files
set -euo pipefail

top=$1
netlist=$2
stages=$3
work=$4
shift 4

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with every input one folder below.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in/lib"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
libs=()
for vt in RVT LVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs+=("$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*)
    done
done
libs+=("$PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib")
cp "${libs[@]}" "$work/in/lib/"

# ----------------------------------------------------------------------------
# Reference and netlist
# ----------------------------------------------------------------------------
# Scan outputs are left out of both sides, and scan_en is held low. In the
# netlist copy scan_out stays as an inner wire, since its port buffers
# still drive it.
# The clock gates of the RTL from release 1.2 on instantiate the kit's ICG,
# so the reference reads the register library ahead of the SRAM's.
gatesyn ref --top "$top" --lib "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib \
    --lib "$PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib" \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
# A scan flop whose chain is not stitched yet has no SI pin in the netlist,
# which eqcheck refuses as an open input. The copy ties it low, which
# selects nothing while scan_en is held low.
tie_open_scan_in='
    /^ SDF[HL]x[0-9]_ASAP7_75t_[RL] / { cell = ""; inside = 1 }
    inside {
        cell = cell $0 "\n"
        if ($0 ~ /\);$/) {
            if (cell !~ /\.SI\(/) sub(/\(\.CLK\(/, "(.SI(1\047b0),\n    .CLK(", cell)
            printf "%s", cell
            inside = 0
        }
        next
    }
    { print }
'
sed -e '/^    scan_out,$/d' -e 's/^ output \(\[[0-9]*:0\]\) scan_out;$/ wire \1 scan_out;/' "$netlist" \
    | awk "$tie_open_scan_in" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
{
    grep -v '^#' "$(dirname "$0")/equiv.yaml"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    (cd "$work" && ls in/lib/* | sed "s/.*/'&'/" | paste -sd, -) | tr -d '\n'
    echo "]"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
