#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/client/unit
mkdir -p "$out"
models="sim/cells/ICGx1_ASAP7_75t_L.v sim/macros/fakeregfile_128x64.v sim/macros/fakeregfile_32x46.v"
collars="rtl/gfpm_clock_gate.sv rtl/gfpm_sram_128x64.sv rtl/gfpm_sram_32x46.sv"
flags="--binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY -Wno-IMPLICITSTATIC"
failures=0

# expect NAME PATTERN COMMAND...: the run's last UNIT line must match PATTERN
expect() {
  local name=$1
  local pattern=$2
  shift 2
  local verdict
  verdict=$("$@" 2>&1 | tee "$out/$name.log" | grep "^UNIT" | tail -1 || true)
  if [[ "$verdict" =~ $pattern ]]; then
    echo "ok    $name: $verdict"
  else
    echo "FAIL  $name: ${verdict:-no verdict}"
    failures=$((failures + 1))
  fi
}

# BUILDS
nice verilator $flags --top-module client_side_tb -Mdir "$out/client_side" tests/unit/client/lint.vlt \
  $models $collars rtl/gfpm_ingress.sv rtl/gfpm_buffer.sv rtl/gfpm_desc_queue.sv tests/unit/client/client_side_tb.sv \
  > "$out/client_side_build.log" 2>&1
nice verilator $flags --top-module mbist_tb -Mdir "$out/mbist" tests/unit/client/lint.vlt \
  $models $collars rtl/gfpm_buffer.sv rtl/gfpm_desc_queue.sv rtl/gfpm_mbist.sv tests/unit/client/mbist_tb.sv \
  > "$out/mbist_build.log" 2>&1
nice verilator $flags --top-module model_path_tb -Mdir "$out/model_path" \
  sim/macros/fakeregfile_128x64.v sim/macros/fakeregfile_32x46.v tests/unit/client/model_path_tb.sv \
  > "$out/model_path_build.log" 2>&1

# INGRESS, BUFFER AND DESCRIPTOR QUEUE
for seed in 1 2 3; do
  expect "client_side_seed$seed" "^UNIT PASS" "$out/client_side/Vclient_side_tb" +verilator+seed+$seed
done

# MARCH C-
expect mbist_clean "^UNIT PASS" "$out/mbist/Vmbist_tb"
expect mbist_fault_high "^UNIT PASS" "$out/mbist/Vmbist_tb" +mbist_fault=u_buffer.u_sram_hi.u_macro +expect_fail=1
expect mbist_fault_low "^UNIT PASS" "$out/mbist/Vmbist_tb" +mbist_fault=u_buffer.u_sram_lo.u_macro +expect_fail=2
expect mbist_fault_desc "^UNIT PASS" "$out/mbist/Vmbist_tb" +mbist_fault=u_desc_queue.u_sram.u_macro +expect_fail=4
# A planted fault that the bench is not told of must fail it.
expect mbist_fault_unexpected "^UNIT FAIL" "$out/mbist/Vmbist_tb" +mbist_fault=u_buffer.u_sram_lo.u_macro

# FAULT PLUSARG OF THE MODELS
expect model_path_flat "^UNIT PASS" "$out/model_path/Vmodel_path_tb" "+mbist_fault=g_client[5].u_buffer.u_sram_lo.u_macro" +expect=1
expect model_path_escaped "^UNIT PASS" "$out/model_path/Vmodel_path_tb" "+mbist_fault=\\g_client[5].u_buffer.u_sram_hi.u_macro" +expect=2
expect model_path_partial "^UNIT PASS" "$out/model_path/Vmodel_path_tb" "+mbist_fault=ram_lo.u_macro" +expect=0
expect model_path_desc "^UNIT PASS" "$out/model_path/Vmodel_path_tb" "+mbist_fault=model_path_tb.u_macro" +expect=4
expect model_path_prefixed "^UNIT PASS" "$out/model_path/Vmodel_path_tb" "+mbist_fault=g_client[6].u_buffer.u_sram_lo.u_macro" +expect=8
expect model_path_prefix_only "^UNIT PASS" "$out/model_path/Vmodel_path_tb" "+mbist_fault=g_client[6].u_buffer.u_sram_hi.u_macro" +expect=0

if [[ $failures -ne 0 ]]; then
  echo "client unit tests: $failures failed"
  exit 1
fi
echo "client unit tests: all passed"
