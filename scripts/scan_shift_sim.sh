#!/bin/bash
# Scan flush through every chain of a netlist: scripts/scan_shift_sim.sh [NETLIST [CHAINS [WORK]]]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$(realpath "${1:-build/rse/final.v}")
chains=$(realpath "${2:-build/rse/scan_chains.txt}")
work=${3:-build/rse/scan_sim}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
work=$(realpath "$work")

# Cell models
# Yosys builds them from the Liberty functions. The clock gate has none there, so it gets a model
# of its own.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
cat >>"$work/cells.v" <<'EOF'
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic state;
  always_latch if (!CLK) state = GATE | SCE;
  assign GCLK = CLK & state;
endmodule
EOF

# Chains as stitched
# Each line of the chain list reads "chain INDEX CLOCK LENGTH FIRST LAST WIRE".
lengths=$(awk '$1 == "chain" { printf "%s%s", sep, $4; sep = "," }' "$chains")
count=$(awk '$1 == "chain"' "$chains" | wc -l)
total=$(awk '$1 == "chain" { sum += $4 } END { print sum }' "$chains")
registers=$(grep -c -E '^\s*sg13g2_sdf\w+ ' "$netlist" || true)
if [[ $count -ne 9 || $total -ne $registers ]]; then
  echo "scan_shift_sim: FAIL, $count chains of $total registers listed, $registers scan registers in the netlist"
  exit 1
fi

# Testbench
# Both clocks shift at 25 MHz with scan_en and test_mode high, and the pins change on the falling
# edge. A pseudo-random stream goes into every chain, and each output must repeat its input
# exactly LENGTH cycles later.
cat >"$work/scan_tb.sv" <<EOF
module scan_tb;
  localparam int CHAINS = 9;
  localparam int LENGTHS [CHAINS] = '{$lengths};
  localparam int CYCLES = 2 * $total / 8 + 2000;

  logic clk = 0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr = 32'h1234_5678;

  rse dut (
    .clk(clk), .rst_n(1'b1), .cfg_clk(clk), .cfg_rst_n(1'b1),
    .pix_valid(1'b0), .pix_data('0), .pix_sof(1'b0), .pix_sol(1'b0), .pix_eof(1'b0),
    .cfg_req(1'b0), .cfg_we(1'b0), .cfg_addr('0), .cfg_wdata('0),
    .cfg_ack(), .cfg_rdata(), .cfg_irq(),
    .tile_valid(1'b0), .tile_ready(), .tile_data('0),
    .rec_in_valid(1'b0), .rec_in_ready(), .rec_in_data('0),
    .rec_out_valid(), .rec_out_ready(1'b0), .rec_out_data(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #20 clk = ~clk;

  initial begin
    int failures;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int i = 0; i < CHAINS; i++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[i] = lfsr[0];
      end
      sent[t] = scan_in;
    end
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int matched;
      int inverted;
      int checked;
      matched = 0;
      inverted = 0;
      checked = 0;
      for (int t = LENGTHS[i]; t < CYCLES; t++) begin
        checked++;
        if (seen[t][i] === sent[t - LENGTHS[i]][i]) matched++;
        if (seen[t][i] === !sent[t - LENGTHS[i]][i]) inverted++;
      end
      if (matched == checked) begin
        \$display("chain %0d: %0d registers, %0d bits flushed", i, LENGTHS[i], checked);
      end else begin
        failures++;
        if (inverted == checked) begin
          \$display("chain %0d: FAIL, inverted", i);
        end else begin
          \$display("chain %0d: FAIL, %0d of %0d bits wrong after %0d registers", i, checked - matched, checked, LENGTHS[i]);
        end
      end
    end
    if (failures == 0) \$display("SCAN PASS");
    else \$display("SCAN FAIL");
    \$finish;
  end
endmodule
EOF

# Simulation
srams=$kit/sg13g2_sram/verilog
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module scan_tb --Mdir "$work/obj" -o scan_tb \
  "$work/scan_tb.sv" "$netlist" "$work/cells.v" \
  "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  >"$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
"$work/obj/scan_tb" | tee "$work/scan.log"
grep -q '^SCAN PASS' "$work/scan.log"
