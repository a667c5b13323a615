// Sample steering from stage lanes onto the slot fields of the sum ports.
module tdi_steering
  import tdi_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_core_n,

  // BEAT
  input  logic [SAMPLE_BITS*LANES-1:0]                data,
  input  logic                                        block,
  input  logic [COLUMN_BITS-1:0]                      column,
  input  logic                                        add,
  input  logic                                        completes,
  input  logic [4:0]                                  line_index,

  // PORT ACCESSES
  output logic [SUM_PORTS-1:0]                        access,
  output logic [SUM_PORTS-1:0][1:0]                   update,
  output logic [SUM_PORTS-1:0][1:0]                   first,
  output logic [SUM_PORTS-1:0][1:0][SAMPLE_BITS-1:0]  sample,
  output logic [COLUMN_BITS-1:0]                      access_column
);

  localparam int ENTRY_BITS = SAMPLE_BITS + 1;
  localparam int SHIFTS     = $clog2(STAGES);

  // STAGE ENTRIES
  logic [STAGES-1:0][SAMPLE_BITS-1:0] stage_sample;
  logic [STAGES-1:0]                  stage_present;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    assign stage_sample[s]  = data[SAMPLE_BITS*(s % LANES) +: SAMPLE_BITS];
    assign stage_present[s] = (BLOCKS == 1) || (block == 1'((s / LANES) % 2));
  end

  // LONG SLOT ROTATION
  // Slot q takes stage (t - q) mod 32. Entry i of the first level holds stage (32 - i) mod 32,
  // so rotating it up by t gives every slot its stage.
  logic [SHIFTS:0][STAGES-1:0][ENTRY_BITS-1:0] rotation;

  for (genvar i = 0; i < STAGES; i++) begin : g_reverse
    assign rotation[0][i] = {stage_present[(STAGES - i) % STAGES], stage_sample[(STAGES - i) % STAGES]};
  end

  for (genvar b = 0; b < SHIFTS; b++) begin : g_level
    for (genvar q = 0; q < STAGES; q++) begin : g_slot
      assign rotation[b+1][q] = line_index[b] ? rotation[b][(q + STAGES - (1 << b)) % STAGES] : rotation[b][q];
    end
  end

  // LONG PORTS
  logic [LONG_PORTS-1:0]                       long_access;
  logic [LONG_PORTS-1:0][1:0]                  long_update;
  logic [LONG_PORTS-1:0][1:0]                  long_first;
  logic [LONG_PORTS-1:0][1:0][SAMPLE_BITS-1:0] long_sample;

  for (genvar p = 0; p < LONG_PORTS; p++) begin : g_long
    logic [1:0] merge_read;

    for (genvar k = 0; k < 2; k++) begin : g_field
      localparam int SLOT = 2 * p + k;

      logic [4:0] stage;
      logic       present;

      assign stage   = line_index - 5'(SLOT);
      assign present = rotation[SHIFTS][SLOT][SAMPLE_BITS];

      assign long_update[p][k] = add & present & (stage < 5'(LONG_STAGES));
      assign long_first[p][k]  = stage == 5'd0;
      assign long_sample[p][k] = rotation[SHIFTS][SLOT][SAMPLE_BITS-1:0];
      assign merge_read[k]     = stage == 5'(STAGES - 1);
    end

    assign long_access[p] = |long_update[p] | (completes & |merge_read);
  end

  // SHORT PORTS
  // Short slot r takes stage 28 + ((t - r) mod 4), and stage 28 writes the slot.
  logic [SHORT_PORTS-1:0]                       short_access;
  logic [SHORT_PORTS-1:0][1:0]                  short_update;
  logic [SHORT_PORTS-1:0][1:0]                  short_first;
  logic [SHORT_PORTS-1:0][1:0][SAMPLE_BITS-1:0] short_sample;

  for (genvar p = 0; p < SHORT_PORTS; p++) begin : g_short
    for (genvar k = 0; k < 2; k++) begin : g_field
      localparam int SLOT = 2 * p + k;

      logic [1:0] offset;
      logic [4:0] stage;

      assign offset = line_index[1:0] - 2'(SLOT);
      assign stage  = 5'(LONG_STAGES) + {3'd0, offset};

      assign short_update[p][k] = add & stage_present[stage];
      assign short_first[p][k]  = offset == 2'd0;
      assign short_sample[p][k] = stage_sample[stage];
    end

    assign short_access[p] = |short_update[p];
  end

  // ACCESS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      access <= '0;
    end else begin
      access <= {short_access, long_access};
    end
  end

  always_ff @(posedge clk) begin
    update        <= {short_update, long_update};
    first         <= {short_first, long_first};
    sample        <= {short_sample, long_sample};
    access_column <= column;
  end

endmodule
