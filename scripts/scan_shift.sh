#!/bin/bash
# Scan shift simulation

set -o pipefail
design=$1
work=$2
simulator=${SCAN_SIMULATOR:-verilator}
core_period=${SCAN_CORE_PERIOD:-5000}
reg_period=${SCAN_REG_PERIOD:-10000}
seed=${SCAN_SEED:-1}
root=${SCD_ROOT:?}
platform=${FLOW_HOME:?}/platforms/asap7

fail() {
    echo "scan_shift: FAIL on $design, $1"
    exit 1
}

echo "scan_shift: design $design, simulator $simulator, seed $seed"
[ -f "$design" ] || fail "the design is missing"
mkdir -p "$work"
rm -f "$work/chains.svh" "$work/netlist.v" "$work/cells.v"

# Trace the chains
export SCD_SCAN_DESIGN=$design SCD_SCAN_WORK=$work
openroad -no_init -no_splash -exit -threads 1 "$root/scripts/scan_shift.tcl" 2>&1 | tee "$work/trace.log" \
    || fail "the chain trace failed"
netlist=$design
[[ $design == *.odb ]] && netlist=$work/netlist.v

# Write functional cell models from the kit's Liberty, one view of each threshold voltage
liberty=""
for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -1)
        [ -n "$file" ] || fail "no $group $vt Liberty file in $platform/lib/NLDM"
        liberty="$liberty read_liberty -ignore_miss_func $file;"
    done
done
echo "scan_shift: writing cell models to $work/cells.v"
yosys -q -l "$work/cells.log" -p "$liberty opt_clean -purge; write_verilog -noattr $work/cells.v" >/dev/null \
    || fail "Yosys could not write the cell models"

sources=("$root/scripts/scan_shift.sv" "$work/cells.v" "$root/sim/icg_model.v"
         "$root/sim/fakeram_256x128.v" "$root/sim/fakeram7_128x64.v" "$netlist")

# Compile and run
case $simulator in
    verilator)
        echo "scan_shift: compiling with Verilator, log in $work/compile.log"
        rm -rf "$work/verilator"
        # Build the model at -O0, because the simulation takes under a second and the C++
        # compiler would otherwise spend minutes on it
        verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
            --top-module scan_shift -I"$work" --Mdir "$work/verilator" -o scan_shift \
            -GCORE_PERIOD="$core_period" -GREG_PERIOD="$reg_period" \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
            "${sources[@]}" >"$work/compile.log" 2>&1 \
            || { tail -20 "$work/compile.log"; fail "Verilator could not compile the netlist"; }
        echo "scan_shift: running the simulation"
        "$work/verilator/scan_shift" +seed="$seed" 2>&1 | tee "$work/run.log"
        status=$?
        ;;
    icarus)
        echo "scan_shift: compiling with Icarus, log in $work/compile.log"
        iverilog -g2012 -s scan_shift -I"$work" -o "$work/scan_shift.vvp" \
            -Pscan_shift.CORE_PERIOD="$core_period" -Pscan_shift.REG_PERIOD="$reg_period" \
            "${sources[@]}" >"$work/compile.log" 2>&1 \
            || { tail -20 "$work/compile.log"; fail "Icarus could not compile the netlist"; }
        echo "scan_shift: running the simulation"
        vvp -n "$work/scan_shift.vvp" +seed="$seed" 2>&1 | tee "$work/run.log"
        status=$?
        ;;
    *)
        fail "no simulator named $simulator"
        ;;
esac

[ "$status" -eq 0 ] || fail "the simulation ended with status $status"
grep -q "^scan_shift: PASS" "$work/run.log" || fail "the simulation reported no pass"
echo "scan_shift: PASS on $design"
