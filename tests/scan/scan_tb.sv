`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam int CHECKED_BITS = 256;
  localparam realtime HALF_PERIOD = 5ns;

  logic [CLOCKS-1:0] clocks = '0;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  int failed = 0;
  int finished = 0;

  scan_dut dut (
    .clocks(clocks),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks at 10 ns, a quarter period apart
  for (genvar c = 0; c < CLOCKS; c++) begin : g_clock
    initial begin
      #(HALF_PERIOD * c / 2);
      forever #(HALF_PERIOD) clocks[c] = ~clocks[c];
    end
  end

  // Each chain is fed on the falling edge of its own clock. The bit fed at falling edge n must come
  // out at falling edge n + length, after as many rising edges as the chain has flops.
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    localparam int LENGTH = CHAIN_LENGTH[k];
    localparam int PORT = CHAIN_PORT[k];
    bit sent [LENGTH + CHECKED_BITS];
    int mismatches = 0;
    int first_mismatch = -1;
    logic seen;

    initial begin
      for (int n = 0; n < LENGTH + CHECKED_BITS; n++) begin
        @(negedge clocks[CHAIN_CLOCK[k]]);
        if (n >= LENGTH) begin
          seen = scan_out[PORT];
          if (seen !== (sent[n - LENGTH] ^ CHAIN_INVERTS[k][0])) begin
            mismatches++;
            if (first_mismatch < 0) begin
              first_mismatch = n;
            end
          end
        end
        sent[n] = $urandom_range(1);
        scan_in[PORT] = sent[n];
      end
      if (mismatches) begin
        $error("scan chain %0d: %0d of %0d bits wrong at scan_out[%0d], the first after %0d shifts",
               k, mismatches, CHECKED_BITS, PORT, first_mismatch);
        failed++;
      end else begin
        $display("scan chain %0d: %0d flops, %0d bits out at scan_out[%0d] as shifted in", k, LENGTH, CHECKED_BITS, PORT);
      end
      finished++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

  initial begin
    #(HALF_PERIOD * 2 * 20000);
    $fatal(1, "scan: watchdog expired with %0d of %0d chains done", finished, CHAINS);
  end

endmodule
