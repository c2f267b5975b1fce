module mpc_gather #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  input  logic load,
  input  logic load_group,
  input  logic [1:0] load_plane,
  input  logic load_pair,
  input  logic load_sof,
  input  logic load_eol,
  input  logic load_last_group,
  input  logic load_last_pair,
  input  logic load_has_b,
  input  logic [4*LANES-1:0][2:0] load_bank,
  input  logic [4*LANES-1:0][5:0] load_address,
  input  logic [4*LANES-1:0] load_inside,
  input  logic [2:0] load_outside,
  input  logic [LANES-1:0][1:0][3:0] load_column,
  input  logic [LANES-1:0] load_parity,
  input  logic [LANES-1:0][7:0] load_fu,
  input  logic [LANES-1:0][7:0] load_fv,
  output logic [1:0] room,

  input  logic credit_ok,
  output logic group_start,
  output logic start_group,
  output logic strip_release,

  output logic [7:0] read_en,
  output logic [7:0][7:0] read_addr,

  output logic issue_valid,
  output logic issue_group,
  output logic issue_first,
  output logic issue_last,
  output logic [4*LANES-1:0] issue_arrive,
  output logic [LANES-1:0][1:0][3:0] issue_column,
  output logic [LANES-1:0] issue_parity,
  output logic [LANES-1:0][7:0] issue_fu,
  output logic [LANES-1:0][7:0] issue_fv,
  output logic [1:0] issue_plane,
  output logic issue_sof,
  output logic issue_eol,
  output logic issue_last_group,

  output logic [2:0] count_outside,
  output logic count_replay,
  output logic count_strip,
  output logic [2:0] count_issued,
  output logic count_busy
);

  localparam int REQUESTS = 4 * LANES;
  localparam int PAIRS = REQUESTS * (REQUESTS - 1) / 2;

  function automatic int pair_index(int i, int j);
    return i * REQUESTS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // word relations at load
  logic [PAIRS-1:0] load_same_bank;
  logic [PAIRS-1:0] load_conflict;

  always_comb begin
    for (int i = 0; i < REQUESTS; i++) begin
      for (int j = i + 1; j < REQUESTS; j++) begin
        load_same_bank[pair_index(i, j)] = load_bank[i] == load_bank[j];
        load_conflict[pair_index(i, j)] = load_bank[i] == load_bank[j] && load_address[i] != load_address[j];
      end
    end
  end

  // held group-planes
  logic phase;
  logic [1:0] held_valid;
  logic [1:0] held_once;
  logic [1:0][REQUESTS-1:0] held_waiting;

  logic [1:0][REQUESTS-1:0][2:0] held_bank;
  logic [1:0][REQUESTS-1:0][5:0] held_address;
  logic [1:0][PAIRS-1:0] held_same_bank;
  logic [1:0][PAIRS-1:0] held_conflict;
  logic [1:0][LANES-1:0][1:0][3:0] held_column;
  logic [1:0][LANES-1:0] held_parity;
  logic [1:0][LANES-1:0][7:0] held_fu;
  logic [1:0][LANES-1:0][7:0] held_fv;
  logic [1:0][1:0] held_plane;
  logic [1:0] held_pair;
  logic [1:0] held_sof;
  logic [1:0] held_eol;
  logic [1:0] held_last_group;
  logic [1:0] held_last_pair;
  logic [1:0] held_has_b;
  logic [1:0][2:0] held_outside;

  logic [1:0] load_now;

  assign load_now[0] = load & !load_group;
  assign load_now[1] = load & load_group;

  for (genvar g = 0; g < 2; g++) begin : g_held
    logic gclk;

    mpc_clock_gate gate (
      .clk(clk),
      .enable(load_now[g]),
      .test_enable(scan_mode),
      .gclk(gclk)
    );

    logic [REQUESTS-1:0][2:0] bank_q;
    logic [REQUESTS-1:0][5:0] address_q;
    logic [PAIRS-1:0] same_bank_q;
    logic [PAIRS-1:0] conflict_q;
    logic [LANES-1:0][1:0][3:0] column_q;
    logic [LANES-1:0] parity_q;
    logic [LANES-1:0][7:0] fu_q;
    logic [LANES-1:0][7:0] fv_q;
    logic [1:0] plane_q;
    logic pair_q;
    logic sof_q;
    logic eol_q;
    logic last_group_q;
    logic last_pair_q;
    logic has_b_q;
    logic [2:0] outside_q;

    always_ff @(posedge gclk) begin
      bank_q <= load_bank;
      address_q <= load_address;
      same_bank_q <= load_same_bank;
      conflict_q <= load_conflict;
      column_q <= load_column;
      parity_q <= load_parity;
      fu_q <= load_fu;
      fv_q <= load_fv;
      plane_q <= load_plane;
      pair_q <= load_pair;
      sof_q <= load_sof;
      eol_q <= load_eol;
      last_group_q <= load_last_group;
      last_pair_q <= load_last_pair;
      has_b_q <= load_has_b;
      outside_q <= load_outside;
    end

    assign held_bank[g] = bank_q;
    assign held_address[g] = address_q;
    assign held_same_bank[g] = same_bank_q;
    assign held_conflict[g] = conflict_q;
    assign held_column[g] = column_q;
    assign held_parity[g] = parity_q;
    assign held_fu[g] = fu_q;
    assign held_fv[g] = fv_q;
    assign held_plane[g] = plane_q;
    assign held_pair[g] = pair_q;
    assign held_sof[g] = sof_q;
    assign held_eol[g] = eol_q;
    assign held_last_group[g] = last_group_q;
    assign held_last_pair[g] = last_pair_q;
    assign held_has_b[g] = has_b_q;
    assign held_outside[g] = outside_q;
  end

  // The group that owns the next slot is examined a cycle early: whether it
  // issues, whether that slot empties it, and its group_start. Its successor can
  // then load at the end of the slot, and the credit take stays in the cycle
  // that read credit_ok.
  logic look;
  logic go;
  logic complete;
  logic [REQUESTS-1:0] look_waiting;
  logic [PAIRS-1:0] look_conflict;
  logic look_clash;
  logic look_complete;
  logic need_start;
  logic other_behind;
  logic start;
  logic go_next;
  logic last_done;
  logic release_next;
  logic [1:0] done_last;

  assign look = !phase;
  assign look_waiting = held_waiting[look];
  assign look_conflict = held_conflict[look];

  always_comb begin
    look_clash = 1'b0;
    for (int i = 0; i < REQUESTS; i++) begin
      for (int j = i + 1; j < REQUESTS; j++) begin
        look_clash = look_clash | (look_waiting[i] & look_waiting[j] & look_conflict[pair_index(i, j)]);
      end
    end
  end

  assign look_complete = !look_clash;
  assign need_start = held_valid[look] && held_plane[look] == 2'd0 && !held_once[look];
  assign other_behind = held_valid[phase] && held_pair[phase] != held_pair[look] && !(go && complete);
  assign start = need_start && credit_ok && !other_behind;
  assign go_next = held_valid[look] && (!need_start || start);
  assign last_done = go_next && look_complete && held_plane[look] == 2'd3 && held_last_pair[look];
  assign release_next = last_done && (!held_has_b[look] || done_last[phase]);
  assign group_start = start;
  assign start_group = look;

  // Room looks two edges ahead because the coordinate unit registers its advance.
  logic [1:0] empty_next;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      if (phase == 1'(g)) begin
        empty_next[g] = (!held_valid[g] || (go && complete)) && !load_now[g];
        room[g] = empty_next[g];
      end else begin
        empty_next[g] = !held_valid[g] && !load_now[g];
        room[g] = empty_next[g] || (go_next && look_complete);
      end
    end
  end

  // lowest waiting request per bank
  logic [REQUESTS-1:0] waiting;
  logic [PAIRS-1:0] same_bank;
  logic [PAIRS-1:0] conflict;
  logic [REQUESTS-1:0][2:0] bank;
  logic [REQUESTS-1:0][5:0] address;
  logic [REQUESTS-1:0] blocked;
  logic [REQUESTS-1:0] winner;
  logic [REQUESTS-1:0] beaten;
  logic [REQUESTS-1:0] done;
  logic [7:0] bank_wanted;
  logic [7:0][5:0] bank_address;

  assign waiting = held_waiting[phase];
  assign same_bank = held_same_bank[phase];
  assign conflict = held_conflict[phase];
  assign bank = held_bank[phase];
  assign address = held_address[phase];

  always_comb begin
    for (int j = 0; j < REQUESTS; j++) begin
      blocked[j] = 1'b0;
      for (int k = 0; k < j; k++) begin
        blocked[j] = blocked[j] | (waiting[k] & same_bank[pair_index(k, j)]);
      end
      winner[j] = waiting[j] & !blocked[j];
    end

    for (int i = 0; i < REQUESTS; i++) begin
      beaten[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        beaten[i] = beaten[i] | (winner[j] & conflict[pair_index(j, i)]);
      end
      done[i] = waiting[i] & !beaten[i];
    end

    for (int b = 0; b < 8; b++) begin
      bank_wanted[b] = 1'b0;
      bank_address[b] = 6'd0;
      for (int i = 0; i < REQUESTS; i++) begin
        bank_wanted[b] = bank_wanted[b] | (waiting[i] && bank[i] == 3'(b));
        bank_address[b] = bank_address[b] | ({6{winner[i] && bank[i] == 3'(b)}} & address[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      go <= 1'b0;
      complete <= 1'b0;
      held_valid <= 2'b00;
      held_once <= 2'b00;
      held_waiting <= '0;
      done_last <= 2'b00;
    end else begin
      phase <= !phase;
      go <= go_next;
      complete <= look_complete;

      if (go) begin
        held_waiting[phase] <= waiting & ~done;
        held_once[phase] <= 1'b1;
        if (complete) begin
          held_valid[phase] <= 1'b0;
        end
      end

      for (int g = 0; g < 2; g++) begin
        if (load_now[g]) begin
          held_valid[g] <= 1'b1;
          held_once[g] <= 1'b0;
          held_waiting[g] <= load_inside;
        end
      end

      if (release_next) begin
        done_last <= 2'b00;
      end else if (last_done) begin
        done_last[look] <= 1'b1;
      end
    end
  end

  // Issue waits for credits alone while a group waits for its start, and also in
  // the other group's slots that stay empty meanwhile and in its first slot after
  // that start, since the coordinate unit advances in order and holds that
  // group's next plane behind the waiting start.
  logic credit_wait;
  logic [1:0] credit_waited;

  assign credit_wait = need_start && !other_behind && !credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_waited <= 2'b00;
    end else begin
      credit_waited[look] <= credit_wait || (start && credit_waited[look]);
    end
  end

  // E0 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en <= 8'd0;
      issue_valid <= 1'b0;
      strip_release <= 1'b0;
      count_outside <= 3'd0;
      count_replay <= 1'b0;
      count_strip <= 1'b0;
      count_issued <= 3'd0;
      count_busy <= 1'b0;
    end else begin
      read_en <= go ? bank_wanted : 8'd0;
      issue_valid <= go;
      strip_release <= release_next;
      count_outside <= (go && !held_once[phase]) ? held_outside[phase] : 3'd0;
      count_replay <= go && held_once[phase];
      count_strip <= release_next;
      count_issued <= start ? 3'(LANES) : 3'd0;
      count_busy <= !(credit_wait || (credit_waited[phase] && !go_next));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      read_addr[b] <= {held_plane[phase], bank_address[b]};
    end
    issue_group <= phase;
    issue_first <= !held_once[phase];
    issue_last <= complete;
    issue_arrive <= done;
    issue_column <= held_column[phase];
    issue_parity <= held_parity[phase];
    issue_fu <= held_fu[phase];
    issue_fv <= held_fv[phase];
    issue_plane <= held_plane[phase];
    issue_sof <= held_sof[phase];
    issue_eol <= held_eol[phase];
    issue_last_group <= held_last_group[phase];
  end

endmodule
