// Direction banks of the rotation lanes and the per-stage direction bits of the vectors in flight.
module aoa_rot_dirs (
  input  logic        clk,

  input  logic [3:0]  in_slot,
  input  logic        in_parity,

  input  logic        bank_we,
  input  logic        bank_parity,
  input  logic [3:0]  bank_slot,
  input  logic [23:0] bank_dirs,
  input  logic        bank_bypass,

  output logic [23:0] stage_dirs,
  output logic [12:0] stage_bypass
);

  localparam int STAGES = 12;

  // BANKS
  logic [23:0] dirs_bank [2][9];
  logic        bypass_bank [2][9];

  always_ff @(posedge clk) begin
    if (bank_we) begin
      dirs_bank[bank_parity][bank_slot]   <= bank_dirs;
      bypass_bank[bank_parity][bank_slot] <= bank_bypass;
    end
  end

  // LOOKUP
  // Slots 9 to 15 never occur; they read slot 8, so that every index has a defined value.
  function automatic logic [24:0] bank_word(logic parity, logic [3:0] slot);
    logic [3:0] index;
    index = (slot > 4'd8) ? 4'd8 : slot;
    return {bypass_bank[parity][index], dirs_bank[parity][index]};
  endfunction

  // The bits of stage k are looked up one cycle ahead of it, from the slot that the vector has
  // in the stage before, so that no bank multiplexer sits in front of the adders.
  logic [3:0] slot_q [STAGES-1];
  logic       parity_q [STAGES-1];

  always_ff @(posedge clk) begin
    slot_q[0]   <= in_slot;
    parity_q[0] <= in_parity;
    for (int k = 1; k < STAGES - 1; k++) begin
      slot_q[k]   <= slot_q[k-1];
      parity_q[k] <= parity_q[k-1];
    end
  end

  always_ff @(posedge clk) begin
    {stage_bypass[0], stage_dirs[1:0]} <= {bank_word(in_parity, in_slot)[24], bank_word(in_parity, in_slot)[1:0]};
    for (int k = 1; k < STAGES; k++) begin
      stage_dirs[2*k +: 2] <= bank_word(parity_q[k-1], slot_q[k-1])[2*k +: 2];
    end
    for (int k = 1; k <= STAGES; k++) begin
      stage_bypass[k] <= stage_bypass[k-1];
    end
  end

endmodule
