// ============================================================================
// scan_chains.sv  --  shift and check of parallel scan chains
// ============================================================================
module scan_chains #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  SPARE   = 8;
  localparam int  PATTERN = 256;
  localparam real SETTLE  = 2.5;

  int   length   [CHAINS];
  int   longest;
  int   errors;
  logic polarity [CHAINS];
  logic sent     [CHAINS][$];
  logic seen     [CHAINS][$];

  // One shift: sample the outputs after the edge, then drive the next bits
  task automatic shift(input logic [CHAINS-1:0] bits);
    @(posedge clk);
    #(SETTLE);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain].push_back(scan_out[chain]);
      sent[chain].push_back(bits[chain]);
    end
    scan_in = bits;
  endtask

  task automatic clear();
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain].delete();
      sent[chain].delete();
    end
  endtask

  // Flush of a constant, which fixes each chain's polarity
  task automatic flush(input logic value);
    clear();
    repeat (longest + SPARE)
      shift({CHAINS{value}});
    repeat (SPARE)
      shift({CHAINS{value}});
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic last;
      last = seen[chain][$];
      if (value == 1'b0)
        polarity[chain] = last;
      for (int index = seen[chain].size() - SPARE; index < seen[chain].size(); index++) begin
        if (seen[chain][index] !== (value ^ polarity[chain])) begin
          $error("chain %0d: flush of %b gives %b at scan_out", chain, value, seen[chain][index]);
          errors++;
          break;
        end
      end
    end
  endtask

  // Random pattern, then the delay at which it leaves each chain
  task automatic pattern();
    logic [CHAINS-1:0] bits;
    clear();
    for (int cycle = 0; cycle < PATTERN + longest + SPARE; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = cycle < PATTERN ? 1'($urandom) : 1'b0;
      shift(bits);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = -1;
      for (int delay = 1; delay <= longest + SPARE && found < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = 0; cycle < PATTERN && match; cycle++)
          match = seen[chain][cycle + delay] === (sent[chain][cycle] ^ polarity[chain]);
        if (match)
          found = delay;
      end
      if (found < 0) begin
        $error("chain %0d: pattern not seen at scan_out within %0d shifts", chain, longest + SPARE);
        errors++;
      end else if (found != length[chain]) begin
        $error("chain %0d: %0d flip-flops shift, the netlist has %0d", chain, found, length[chain]);
        errors++;
      end else begin
        $display("chain %0d: %0d flip-flops, %0s, %0d bits intact", chain, found,
                 polarity[chain] ? "inverting" : "non-inverting", PATTERN);
      end
    end
  endtask

  initial begin
    scan_in = '0;
    longest = 0;
    errors  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length%0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
    end

    flush(1'b0);
    flush(1'b1);
    pattern();

    if (errors == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $error("SCAN FAIL %0d errors", errors);
    $finish;
  end

endmodule
