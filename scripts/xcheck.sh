#!/usr/bin/env bash
# Four-state reset check of the whole block
set -euo pipefail

# check rtl/ of this checkout, or the RTL folder given as the argument
root="$(cd "$(dirname "$0")/.." && pwd)"
rtl_dir="$(cd "${1:-$root/rtl}" && pwd)"
out="${XCHECK_OUT:-$root/build/xcheck}"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
cells="$kit/sg13g2_stdcell/verilog"
srams="$kit/sg13g2_sram/verilog"
mkdir -p "$out"

for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "xcheck: FAIL ($tool not found)"; exit 1; }
done
for model in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
             "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
             "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$model" ] || { echo "xcheck: FAIL (missing $model)"; exit 1; }
done

# write the bench
cat > "$out/xcheck_tb.sv" <<'BENCH'
`timescale 1ns/1ps
module xcheck_tb;

  logic        clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        apb_presetn = 1'bx;
  logic        s_valid = 1'b0;
  logic [31:0] s_data = 'x;
  logic        s_last = 1'bx;
  logic [1:0]  s_window = 'x;
  logic        m_ready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 'x;

  logic        s_ready;
  logic        m_valid;
  logic [63:0] m_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  int unknown = 0;
  int samples = 0;
  bit checking = 1'b0;

  always #3.7035 clk = ~clk;

  initial begin
    #4.3;
    forever #10.0 apb_pclk = ~apb_pclk;
  end

  recife_sme dut (.*);

  // report unknown control outputs at each edge of their clock
  task automatic sample(input string clock_name);
    samples++;
    if ((^{s_ready, m_valid, apb_pready, apb_pslverr, scan_out}) === 1'bx) begin
      unknown++;
      if (unknown <= 10) begin
        $display("xcheck: unknown at %0.3f ns (%s): s_ready %b m_valid %b apb_pready %b apb_pslverr %b scan_out %b",
                 $realtime, clock_name, s_ready, m_valid, apb_pready, apb_pslverr, scan_out);
      end
    end
  endtask

  always @(posedge clk) if (checking) sample("clk");
  always @(posedge apb_pclk) if (checking) sample("apb_pclk");

  initial begin
    $display("xcheck: all state unknown, resets unknown for 50 ns");
    #50;
    $display("xcheck: both resets asserted for 100 ns");
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    #100;
    checking = 1'b1;
    #0.5;
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    $display("xcheck: both resets released, checking for 3 us");
    #3000;
    $display("xcheck: %0d samples, %0d with an unknown control output", samples, unknown);
    if (unknown == 0 && samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
BENCH

# compile the block as written, with the kit's cell and SRAM models in place
echo "xcheck: compiling $rtl_dir"
sources=("$rtl_dir/recife_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$(basename "$file")" = "recife_pkg.sv" ] || sources+=("$file")
done
if ! iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
     "${sources[@]}" "$out/xcheck_tb.sv" \
     "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
     "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
     > "$out/compile.log" 2>&1; then
  grep -v "sorry:" "$out/compile.log" | head -40
  echo "xcheck: FAIL (compile, log $out/compile.log)"
  exit 1
fi

# simulate
echo "xcheck: simulating"
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
grep "^xcheck:" "$out/run.log" || true
if [ "$(grep -c '^XCHECK PASS$' "$out/run.log")" = "1" ] && ! grep -q "XCHECK FAIL" "$out/run.log"; then
  echo "xcheck: PASS"
  exit 0
fi
echo "xcheck: FAIL (log $out/run.log)"
exit 1
