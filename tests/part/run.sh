#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${PART_BUILD_DIR:-$repo/build/part}
seed=${SEED:-1}
cd "$repo"

rtl="rtl/lib/ebu_clock_gate.sv rtl/lib/ebu_regfile_128x64.sv rtl/lib/ebu_sram_256x34.sv rtl/lib/ebu_skid.sv rtl/part/ebu_fp32_add.sv rtl/part/ebu_part_lane.sv rtl/part/ebu_part_slice.sv rtl/part/ebu_part_drain.sv rtl/ebu_partition.sv"
models="models/fakeram7_256x34.sv models/fakeregfile_128x64.sv tests/part/ICGx1_ASAP7_75t_R.sv"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, the Yosys parse needs the ASAP7 views"
  exit 1
fi
views=$FLOW_HOME/platforms/asap7/lib/NLDM

failed=0

# lane arithmetic against the host FP32 unit
mkdir -p "$build/lane"
verilator --cc --exe --build -O2 -j 2 -Wno-fatal -CFLAGS -O2 -Mdir "$build/lane/obj" \
  --top-module ebu_part_lane -o tb_lane \
  rtl/part/ebu_fp32_add.sv rtl/part/ebu_part_lane.sv tests/part/tb_lane.cpp > "$build/lane/build.log"
if ! "$build/lane/obj/tb_lane" "$seed"; then
  failed=1
fi

for lanes in ${LANES_UNDER_TEST:-4 2}; do
  out=$build/lanes$lanes
  mkdir -p "$out"

  # package with the lane count under test
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" rtl/ebu_pkg.sv > "$out/ebu_pkg.sv"
  grep -q "localparam int LANES = $lanes;" "$out/ebu_pkg.sv"

  verilator --lint-only -Wall -Wno-UNUSEDPARAM --assert --top-module ebu_partition \
    "$out/ebu_pkg.sv" $rtl $models

  yosys -q -l "$out/yosys.log" -p "read_liberty -lib $views/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; read_liberty -lib $views/fakeram7_256x34.lib; read_liberty -lib $views/fakeregfile_128x64.lib; read_slang $out/ebu_pkg.sv $rtl --top ebu_partition; hierarchy -check -top ebu_partition" > /dev/null

  verilator --cc --exe --build -O2 -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    -CFLAGS "-O2 -DTB_LANES=$lanes" -Mdir "$out/obj" --top-module tb_partition -o tb_partition \
    "$out/ebu_pkg.sv" $rtl $models tests/part/tb_partition.sv tests/part/tb_partition.cpp > "$out/build.log"

  if ! "$out/obj/tb_partition" "$seed" +verilator+rand+reset+2; then
    failed=1
  fi

  # each broken dispatcher rule must stop the run at its assertion
  for rule in slot_spacing drain_read_port_free no_fill_on_read known_opcode no_overflow; do
    if "$out/obj/tb_partition" "$seed" "$rule" > "$out/$rule.log" 2>&1; then
      echo "assertion $rule did not fire"
      failed=1
    elif grep -q "$rule" "$out/$rule.log"; then
      echo "assertion $rule fires"
    else
      echo "assertion $rule: run stopped without it"
      cat "$out/$rule.log"
      failed=1
    fi
  done
done

exit $failed
