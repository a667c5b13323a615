`timescale 1ns/1ps

module tdi_clip_scan_tb;

  // The clip registers load D on every clock, and scan_mode clears the first one's input, so the fourth
  // clk_core edge in scan mode is the first after which all four must hold 0.
  localparam int SETTLED_EDGE = 4;

  tdi_scan_shift_tb shift ();

  // clip_qn, CLIP_REGISTERS and clip_name(), from the ECO's list of used spares
  `include "clip_registers.svh"

  // CLIP REGISTERS IN SCAN MODE
  // A spare flop has QN alone, so a register that holds 0 shows QN at 1.
  int                        edges;
  longint                    samples;
  longint                    wrong;
  logic [CLIP_REGISTERS-1:0] failed = '0;

  always @(posedge shift.clk_core) begin
    if (shift.scan_mode === 1'b1) begin
      edges++;
    end else begin
      edges = 0;
    end
  end

  always @(negedge shift.clk_core) begin
    if (edges >= SETTLED_EDGE) begin
      for (int index = 0; index < CLIP_REGISTERS; index++) begin
        samples++;
        if (clip_qn[index] !== 1'b1) begin
          if (wrong == 0) begin
            $display("CLIP_SCAN first wrong sample: %s QN %b after clk_core edge %0d in scan mode",
                     clip_name(index), clip_qn[index], edges);
            $error("a clip register is not at 0 in scan mode");
          end
          wrong++;
          failed[index] = 1'b1;
        end
      end
    end
  end

  final begin
    string names;
    int    count;

    count = 0;
    names = "";
    for (int index = 0; index < CLIP_REGISTERS; index++) begin
      if (failed[index]) begin
        names = {names, count ? ", " : "", clip_name(index)};
        count++;
      end
    end
    if (samples == 0) begin
      $display("CLIP_SCAN FAIL: no sample of the clip registers after clk_core edge %0d in scan mode", SETTLED_EDGE);
    end else if (wrong == 0) begin
      $display("CLIP_SCAN PASS: %0d clip registers at 0 after every clk_core edge from %0d to %0d in scan mode, %0d samples",
               CLIP_REGISTERS, SETTLED_EDGE, edges, samples);
    end else begin
      $display("CLIP_SCAN FAIL: %0d of %0d samples wrong, %0d of %0d registers not at 0: %s", wrong, samples, count,
               CLIP_REGISTERS, names);
    end
  end

endmodule
