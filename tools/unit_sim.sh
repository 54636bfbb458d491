#!/bin/bash
set -u
kind=$1
shift
threads=${UNIT_SIM_THREADS:-2}

case $kind in
    front|back)
        top=$1 list=$2 seed=$3
        shift 3
        exec poppy sim --timescale 1ns/1ps -nospecify --threads "$threads" --seed "$seed" --top "$top" -f "$list" "$@"
        ;;
    fit)
        cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
        exec poppy sim --timescale 1ns/1ps --threads "$threads" --top "$1" -G PARAM_COPIES="$2" \
            -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" -f "$3" +vectors="$4"
        ;;
    *)
        echo "unit_sim.sh: unknown bench kind $kind"
        exit 2
        ;;
esac
