#!/bin/bash
# Runs each planted fault of mutants.txt against its testbench; every fault must make the testbench fail.
set -u
build=$1
vectors=$2
shift 2
package=rtl/common/fsc_pkg.sv
path_rtl="rtl/common/timing_copy.sv rtl/dsp/corner_turn.sv rtl/dsp/weight_table.sv rtl/dsp/dsp_multiplier.sv rtl/dsp/combiner_multiplier.sv rtl/dsp/combiner.sv"
synthesis_rtl="rtl/common/timing_copy.sv rtl/dsp/dsp_multiplier.sv rtl/dsp/fft_sdf.sv rtl/dsp/fft_sdf_stage.sv rtl/dsp/fft_rotate_w4.sv rtl/dsp/fft_rotate_w16.sv rtl/dsp/fft_rotate_w256.sv rtl/dsp/synthesis_fir.sv rtl/dsp/synthesis_bank.sv"
missed=0
total=0

while IFS=$'\t' read -r name file expression bench; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  total=$((total + 1))
  work=$build/$name
  rm -rf $work
  mkdir -p $work/rtl/dsp $work/rtl/common
  cp rtl/dsp/*.sv rtl/dsp/*.hex $work/rtl/dsp/
  cp rtl/common/* $work/rtl/common/
  sed -i "$expression" $work/$file
  if cmp -s $file $work/$file; then
    echo "MUTANT $name: the expression no longer matches $file"
    missed=$((missed + 1))
    continue
  fi
  case $bench in
    path)      top=tb_combiner_path;     sources="$path_rtl tb/unit/channel/tb_combiner_path.sv"; args="+seed=1" ;;
    vectors)   top=tb_combiner_vectors;  sources="$path_rtl tb/unit/channel/tb_combiner_vectors.sv"; args="+vectors=$vectors" ;;
    synthesis) top=tb_synthesis_vectors; sources="$synthesis_rtl tb/unit/channel/tb_synthesis_vectors.sv"; args="+vectors=$vectors" ;;
  esac
  list=""
  for source in $package $sources; do
    case $source in
      tb/*) list="$list $source" ;;
      *)    list="$list $work/$source" ;;
    esac
  done
  if ! verilator --binary --timing -j 1 -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module $top -Mdir $work/obj \
       -o tb tb/unit/channel/waivers.vlt $list > $work/build.log 2>&1; then
    echo "MUTANT $name: does not build (see $work/build.log)"
    continue
  fi
  (cd $work && ./obj/tb $args > run.log 2>&1)
  if grep -q "^PASS" $work/run.log; then
    echo "MUTANT $name: MISSED by $top"
    missed=$((missed + 1))
  else
    echo "MUTANT $name: caught by $top ($(grep -m1 -E 'ERROR|FAIL' $work/run.log | cut -c1-100))"
  fi
done < tb/unit/channel/mutants.txt

echo "mutants: $total planted, $missed missed"
[ $missed -eq 0 ]
