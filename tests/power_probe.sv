// SRAM access counts of a bench run, bound into the design
//
// Every count is taken at the edge on which the SRAM samples its pins. The
// modules only watch, so the bench's own checks still decide the run, and each
// prints one POWER PROBE line when the run ends.

// one subband SRAM: word 1 of a trial is read with read_next high, and with a
// window shift of 0 the window lies in word 0 alone
module power_probe_subband (
  input logic       clk,
  input logic       memory_enable,
  input logic       write,
  input logic       read_next,
  input logic [1:0] shift
);

  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned second_reads = 0;
  longint unsigned unused_reads = 0;

  always @(posedge clk) begin
    if (memory_enable === 1'b1 && write === 1'b1) begin
      writes <= writes + 1;
    end
    if (memory_enable === 1'b1 && write === 1'b0) begin
      reads <= reads + 1;
      if (read_next === 1'b1) begin
        second_reads <= second_reads + 1;
        if (shift === 2'd0) begin
          unused_reads <= unused_reads + 1;
        end
      end
    end
  end

  final begin
    $display("POWER PROBE sram %m reads %0d writes %0d word1_reads %0d unused_reads %0d",
             reads, writes, second_reads, unused_reads);
  end

endmodule

// blocks written by one partition
module power_probe_control (
  input logic clk,
  input logic block_done,
  input logic trial_valid
);

  longint unsigned blocks = 0;
  longint unsigned trials = 0;
  longint unsigned cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (block_done === 1'b1) begin
      blocks <= blocks + 1;
    end
    if (trial_valid === 1'b1) begin
      trials <= trials + 1;
    end
  end

  final begin
    $display("POWER PROBE blocks %m blocks %0d trials %0d cycles %0d time_ns %0t", blocks, trials, cycles, $time);
  end

endmodule

// Table SRAMs: a sequencer read is one whose enable was loaded from read_next,
// and only bits 43:0 of a word reach the trial bus or the register port.
module power_probe_tables (
  input logic       clk,
  input logic [3:0] sram_enable,
  input logic [3:0] sram_write,
  input logic       sequencer_read
);

  longint unsigned reads [4] = '{default: 0};
  longint unsigned writes [4] = '{default: 0};
  longint unsigned sequencer_reads [4] = '{default: 0};

  always @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (sram_enable[t] === 1'b1 && sram_write[t] === 1'b1) begin
        writes[t] <= writes[t] + 1;
      end
      if (sram_enable[t] === 1'b1 && sram_write[t] === 1'b0) begin
        reads[t] <= reads[t] + 1;
        if (sequencer_read === 1'b1) begin
          sequencer_reads[t] <= sequencer_reads[t] + 1;
        end
      end
    end
  end

  final begin
    for (int t = 0; t < 4; t++) begin
      $display("POWER PROBE table %m.g_table[%0d] reads %0d writes %0d sequencer_reads %0d port_reads %0d",
               t, reads[t], writes[t], sequencer_reads[t], reads[t] - sequencer_reads[t]);
    end
  end

endmodule

// search output beats, one for every trial that reaches the pins
module power_probe_output (
  input logic clk,
  input logic so_valid
);

  longint unsigned beats = 0;

  always @(posedge clk) begin
    if (so_valid === 1'b1) begin
      beats <= beats + 1;
    end
  end

  final begin
    $display("POWER PROBE output %m beats %0d", beats);
  end

endmodule

bind part_subband power_probe_subband u_power_probe (.*);
bind part_control power_probe_control u_power_probe (.*);
bind tile_tables power_probe_tables u_power_probe (.*);
bind tile_adder power_probe_output u_power_probe (.*);
