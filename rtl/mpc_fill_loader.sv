module mpc_fill_loader (
  input  logic clk,
  input  logic rst_n,
  input  logic core_enable,
  input  logic fill_tvalid,
  output logic fill_tready,
  input  logic [255:0] fill_tdata,
  input  logic [11:0] fill_tuser,
  input  logic fill_tlast,
  output logic [1:0] strip_valid,
  output logic [1:0] strip_hom_valid,
  output logic [1:0] strip_ready,
  output logic [1:0][11:0] strip_x0,
  output logic [1:0][11:0] strip_y,
  output logic [1:0][6:0] strip_count,
  output logic [1:0] strip_frame_start,
  output logic [1:0] strip_row_end,
  output logic [1:0][3:0][10:0] strip_u0_group,
  output logic [1:0][3:0][12:0] strip_v0,
  output logic [1:0][3:0][4:0] strip_rows,
  output logic [1:0][3:0][4:0] strip_base,
  output logic [1:0][3:0][8:0][27:0] strip_hom,
  input  logic strip_release,
  output logic [3:0][31:0][7:0] arrival,
  output logic [7:0] write_valid,
  output logic [7:0][7:0] write_addr,
  output logic [7:0][127:0] write_data,
  input  logic [7:0] write_done,
  output logic count_fill_error
);

  // beat fields
  logic beat_take;
  logic [1:0] beat_kind;
  logic [1:0] beat_plane;
  logic [3:0] beat_row;
  logic [2:0] beat_group;
  logic [3:0] plane_select;
  logic is_texel;
  logic is_descriptor;
  logic is_homography;

  assign beat_take = fill_tvalid & fill_tready;
  assign beat_kind = fill_tuser[1:0];
  assign beat_plane = fill_tuser[3:2];
  assign beat_row = fill_tuser[7:4];
  assign beat_group = fill_tuser[10:8];
  assign plane_select = 4'b0001 << beat_plane;
  assign is_texel = beat_kind == mpc_pkg::KIND_TEXEL;
  assign is_descriptor = beat_kind == mpc_pkg::KIND_DESCRIPTOR;
  assign is_homography = beat_kind == mpc_pkg::KIND_HOMOGRAPHY;

  // descriptor fields
  logic [3:0][10:0] descriptor_u0_group;
  logic [3:0][12:0] descriptor_v0;
  logic [3:0][4:0] descriptor_rows;
  logic [3:0][7:0] descriptor_beats;
  logic new_homography;
  logic descriptor_last;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      descriptor_u0_group[p] = fill_tdata[64 + 48 * p +: 11];
      descriptor_v0[p] = fill_tdata[75 + 48 * p +: 13];
      descriptor_rows[p] = fill_tdata[88 + 48 * p +: 5];
      descriptor_beats[p] = fill_tdata[93 + 48 * p +: 8];
    end
  end

  assign new_homography = fill_tdata[33];
  assign descriptor_last = !new_homography && descriptor_beats == '0;

  // strip being filled
  logic filling;
  logic third_valid;
  logic [1:0] fill_tag;
  logic [3:0][7:0] remaining;
  logic [3:0] hom_pending;
  logic [3:0][4:0] fill_rows;
  logic [3:0][4:0] fill_base;
  logic [3:0][4:0] write_slot;
  logic [3:0] plane_empty;
  logic [3:0] plane_final;
  logic texel_last;
  logic homography_last;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      plane_empty[p] = remaining[p] == 8'd0;
      plane_final[p] = remaining[p] == 8'd1;
    end
  end

  // stream rules
  // each plane's rules are worked out apart, so that the beat's plane bits,
  // which arrive late from the port, only select the result
  logic [3:0] plane_texel_last;
  logic [3:0] plane_homography_last;
  logic [3:0] plane_texel_error;
  logic [3:0] plane_homography_error;
  logic texel_error;
  logic homography_error;
  logic descriptor_error;
  logic beat_error;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      plane_texel_last[p] = plane_final[p] && &(plane_empty | (4'b0001 << p)) && hom_pending == 4'b0000;
      plane_homography_last[p] = hom_pending == (4'b0001 << p) && &plane_empty;
      plane_texel_error[p] = !filling || plane_empty[p] || {1'b0, beat_row} >= fill_rows[p] || fill_tlast != plane_texel_last[p];
      plane_homography_error[p] = !filling || !hom_pending[p] || fill_tlast != plane_homography_last[p];
    end
  end

  assign texel_last = plane_texel_last[beat_plane];
  assign homography_last = plane_homography_last[beat_plane];
  assign texel_error = plane_texel_error[beat_plane];
  assign homography_error = plane_homography_error[beat_plane];

  // a descriptor that cuts into an open strip breaks the beat order and is
  // dropped; only then can it meet a full queue.
  assign descriptor_error = filling || third_valid || fill_tlast != descriptor_last;

  always_comb begin
    case (beat_kind)
      mpc_pkg::KIND_TEXEL: beat_error = texel_error;
      mpc_pkg::KIND_DESCRIPTOR: beat_error = descriptor_error;
      mpc_pkg::KIND_HOMOGRAPHY: beat_error = homography_error;
      default: beat_error = 1'b1;
    endcase
  end

  logic texel_write;
  logic homography_write;
  logic descriptor_write;
  logic strip_complete;

  assign texel_write = beat_take && is_texel && !texel_error;
  assign homography_write = beat_take && is_homography && !homography_error;
  assign descriptor_write = beat_take && is_descriptor && !descriptor_error;
  assign strip_complete = (texel_write && texel_last) || (homography_write && homography_last);

  // wide registers load from any beat bound for a place that holds nothing,
  // before the rule checks settle; only the narrow state waits for the checks.
  logic descriptor_load;
  logic homography_load;

  assign descriptor_load = fill_tvalid && is_descriptor && !filling && !third_valid;
  assign homography_load = fill_tvalid && is_homography && filling && hom_pending[beat_plane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_fill_error <= 1'b0;
    end else begin
      count_fill_error <= beat_take && beat_error;
    end
  end

  // queue entry selection
  // Entries 0 and 1 are the oldest strip and the strip behind it, which the
  // coordinate unit reads. A third entry takes the next strip's fill while
  // both are gathered. Entry indices below count after a release's shift.
  logic promote;
  logic [2:0] kept;
  logic [2:0] queued_next;
  logic [1:0] fill_entry;
  logic [1:0] descriptor_entry;
  logic [2:0] valid_next;
  logic filling_next;

  assign promote = strip_release && strip_valid[1];
  assign kept = 3'(strip_valid[0]) + 3'(strip_valid[1]) + 3'(third_valid) - 3'(strip_release);
  assign descriptor_entry = kept[1:0];
  assign fill_entry = kept[1:0] - 2'd1;
  assign queued_next = kept + 3'(descriptor_write);
  assign valid_next = {queued_next >= 3'd3, queued_next >= 3'd2, queued_next >= 3'd1};

  always_comb begin
    if (descriptor_write) begin
      filling_next = !descriptor_last;
    end else if (strip_complete) begin
      filling_next = 1'b0;
    end else begin
      filling_next = filling;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_valid <= 2'b00;
      third_valid <= 1'b0;
      filling <= 1'b0;
    end else begin
      strip_valid <= valid_next[1:0];
      third_valid <= valid_next[2];
      filling <= filling_next;
    end
  end

  // fill state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_tag <= 2'd0;
      write_slot <= '0;
    end else if (descriptor_write) begin
      fill_tag <= fill_tag + 2'd1;
      for (int p = 0; p < 4; p++) begin
        write_slot[p] <= write_slot[p] + descriptor_rows[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_load) begin
      remaining <= descriptor_beats;
      hom_pending <= {4{new_homography}};
      fill_rows <= descriptor_rows;
      fill_base <= write_slot;
    end

    if (texel_write) begin
      remaining[beat_plane] <= remaining[beat_plane] - 8'd1;
    end

    if (homography_write) begin
      hom_pending[beat_plane] <= 1'b0;
    end
  end

  // entry fields
  logic [1:0] entry_done;
  logic [1:0][1:0] entry_tag;
  logic [11:0] third_x0;
  logic [11:0] third_y;
  logic [6:0] third_count;
  logic third_frame_start;
  logic third_row_end;
  logic [3:0][10:0] third_u0_group;
  logic [3:0][12:0] third_v0;
  logic [3:0][4:0] third_rows;
  logic [3:0][4:0] third_base;
  logic [3:0][8:0][27:0] third_hom;
  logic third_done;
  logic [1:0] third_tag;
  logic third_hom_valid;

  always_ff @(posedge clk) begin
    if (promote) begin
      strip_x0 <= {third_x0, strip_x0[1]};
      strip_y <= {third_y, strip_y[1]};
      strip_count <= {third_count, strip_count[1]};
      strip_frame_start <= {third_frame_start, strip_frame_start[1]};
      strip_row_end <= {third_row_end, strip_row_end[1]};
      strip_u0_group <= {third_u0_group, strip_u0_group[1]};
      strip_v0 <= {third_v0, strip_v0[1]};
      strip_rows <= {third_rows, strip_rows[1]};
      strip_base <= {third_base, strip_base[1]};
      strip_hom <= {third_hom, strip_hom[1]};
    end

    if (descriptor_load) begin
      if (descriptor_entry == 2'd2) begin
        third_x0 <= fill_tdata[11:0];
        third_y <= fill_tdata[23:12];
        third_count <= fill_tdata[30:24];
        third_frame_start <= fill_tdata[31];
        third_row_end <= fill_tdata[32];
        third_u0_group <= descriptor_u0_group;
        third_v0 <= descriptor_v0;
        third_rows <= descriptor_rows;
        third_base <= write_slot;
      end else begin
        strip_x0[descriptor_entry[0]] <= fill_tdata[11:0];
        strip_y[descriptor_entry[0]] <= fill_tdata[23:12];
        strip_count[descriptor_entry[0]] <= fill_tdata[30:24];
        strip_frame_start[descriptor_entry[0]] <= fill_tdata[31];
        strip_row_end[descriptor_entry[0]] <= fill_tdata[32];
        strip_u0_group[descriptor_entry[0]] <= descriptor_u0_group;
        strip_v0[descriptor_entry[0]] <= descriptor_v0;
        strip_rows[descriptor_entry[0]] <= descriptor_rows;
        strip_base[descriptor_entry[0]] <= write_slot;
      end
    end

    // a strip without homography beats inherits the set of the strip before
    // it; with an empty queue that set is still held in entry 0.
    if (descriptor_load && !new_homography) begin
      if (descriptor_entry == 2'd2) begin
        third_hom <= strip_hom[1];
      end else if (descriptor_entry == 2'd1) begin
        strip_hom[1] <= strip_release ? strip_hom[1] : strip_hom[0];
      end
    end

    if (homography_load) begin
      if (fill_entry == 2'd2) begin
        third_hom[beat_plane] <= fill_tdata[251:0];
      end else begin
        strip_hom[fill_entry[0]][beat_plane] <= fill_tdata[251:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      entry_done <= {third_done, entry_done[1]};
      entry_tag <= {third_tag, entry_tag[1]};
    end

    if (descriptor_write) begin
      if (descriptor_entry == 2'd2) begin
        third_done <= descriptor_last;
        third_tag <= fill_tag + 2'd1;
      end else begin
        entry_done[descriptor_entry[0]] <= descriptor_last;
        entry_tag[descriptor_entry[0]] <= fill_tag + 2'd1;
      end
    end

    if (strip_complete) begin
      if (fill_entry == 2'd2) begin
        third_done <= 1'b1;
      end else begin
        entry_done[fill_entry[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_hom_valid <= 2'b00;
      third_hom_valid <= 1'b0;
    end else begin
      if (promote) begin
        strip_hom_valid <= {third_hom_valid, strip_hom_valid[1]};
      end
      if (descriptor_write) begin
        case (descriptor_entry)
          2'd0: strip_hom_valid[0] <= !new_homography && strip_hom_valid[0];
          2'd1: strip_hom_valid[1] <= !new_homography && (strip_release ? strip_hom_valid[1] : strip_hom_valid[0]);
          default: third_hom_valid <= !new_homography && strip_hom_valid[1];
        endcase
      end
      if (homography_write && hom_pending == plane_select) begin
        if (fill_entry == 2'd2) begin
          third_hom_valid <= 1'b1;
        end else begin
          strip_hom_valid[fill_entry[0]] <= 1'b1;
        end
      end
    end
  end

  // texel words
  logic [4:0] texel_slot;
  logic [7:0] texel_addr;
  logic [7:0] bank_hit;
  logic [7:0] bank_take;
  logic [7:0][3:0] queue_level;
  logic [7:0][3:0] queue_holds;

  assign texel_slot = fill_base[beat_plane] + {1'b0, beat_row};
  assign texel_addr = {beat_plane, texel_slot[4:1], beat_group[2:1]};

  for (genvar b = 0; b < 8; b++) begin : g_hit
    localparam logic [2:0] BANK = b;

    assign bank_hit[b] = beat_group[0] == BANK[2] && texel_slot[0] == BANK[0];
    assign bank_take[b] = beat_take && is_texel && bank_hit[b];
  end

  // A taken texel beat waits one cycle in the stage registers before its words
  // enter the write queues. The queues sit by the banks, far from the fill
  // pins, and the stage leaves them only registered selects to decode. The
  // stage captures in every cycle, so the wide fields carry no enable from the
  // port; stage_push alone says whether a word is there.
  logic [7:0] stage_push;
  logic [7:0] stage_addr;
  logic [1:0] stage_tag;
  logic [255:0] stage_data;

  always_ff @(posedge clk) begin
    stage_addr <= texel_addr;
    stage_tag <= fill_tag;
    stage_data <= fill_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_push <= 8'h00;
    end else begin
      stage_push <= {8{texel_write}} & bank_hit;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_queue
    localparam logic [2:0] BANK = b;

    mpc_write_queue queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(stage_push[b]),
      .pop(write_done[b]),
      .load_addr(stage_addr),
      .load_data(stage_data[128 * BANK[1] +: 128]),
      .load_tag(stage_tag),
      .level(queue_level[b]),
      .holds(queue_holds[b]),
      .head_valid(write_valid[b]),
      .head_addr(write_addr[b]),
      .head_data(write_data[b])
    );
  end

  // arrival marks
  // a mark is set in the cycle after its beat, which keeps the rule checks off
  // the wide mark decode; the strip can't be ready before the mark is in.
  logic mark_valid;
  logic [1:0] mark_plane;
  logic [4:0] mark_slot;
  logic [2:0] mark_group;
  logic [3:0][31:0] release_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= texel_write;
    end
  end

  always_ff @(posedge clk) begin
    mark_plane <= beat_plane;
    mark_slot <= texel_slot;
    mark_group <= beat_group;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 32; s++) begin
        release_rows[p][s] = strip_release && 5'(s - int'(strip_base[0][p])) < strip_rows[0][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 32; s++) begin
          if (release_rows[p][s]) begin
            arrival[p][s] <= 8'h00;
          end
        end
      end
      if (mark_valid) begin
        arrival[mark_plane][mark_slot][mark_group] <= 1'b1;
      end
    end
  end

  // words carry the tag of their strip, which counts strips modulo 4, so the
  // three queued strips never share one
  logic [3:0] tag_pending;
  logic [2:0] entry_ready;
  logic [1:0] ready_next;

  always_comb begin
    tag_pending = 4'b0000;
    for (int b = 0; b < 8; b++) begin
      tag_pending = tag_pending | queue_holds[b];
    end
    if (stage_push != 8'h00) begin
      tag_pending[stage_tag] = 1'b1;
    end
  end

  // strip_ready[0] refers to the oldest strip and strip_ready[1] to the strip
  // behind it; a release shifts both
  assign entry_ready[0] = strip_valid[0] && entry_done[0] && !tag_pending[entry_tag[0]];
  assign entry_ready[1] = strip_valid[1] && entry_done[1] && !tag_pending[entry_tag[1]];
  assign entry_ready[2] = third_valid && third_done && !tag_pending[third_tag];
  assign ready_next = strip_release ? entry_ready[2:1] : entry_ready[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_ready <= 2'b00;
    end else begin
      strip_ready <= ready_next;
    end
  end

  // fill_tready is registered, so it is decided a cycle ahead: a refused beat
  // is held by the source and checked exactly, but after a taken beat or an
  // idle cycle the next beat is unknown, so ready needs room for whatever the
  // stream may send next (a texel beat while a strip is open, else a descriptor).
  logic held;

  // a staged word already owns its place in the queue
  logic [7:0][2:0] bank_words;
  logic [7:0] full_idle;
  logic [7:0] full_taken;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_words[b] = 3'(queue_level[b][0]) + 3'(queue_level[b][1]) + 3'(queue_level[b][2]) + 3'(queue_level[b][3]) + 3'(stage_push[b]) - 3'(write_done[b]);
      full_idle[b] = bank_words[b] >= 3'd4;
      full_taken[b] = bank_words[b] + 3'd1 >= 3'd4;
    end
  end

  // room in each bank pair that a texel beat can hit, worked out from
  // registers alone, so that the beat at the port only selects the answer
  localparam logic [3:0][7:0] PAIR_BANKS = {8'b1010_0000, 8'b0101_0000, 8'b0000_1010, 8'b0000_0101};

  logic [3:0] pair_fits_idle;
  logic [3:0] pair_fits_taken;
  logic idle_fits;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_fits_idle[pair] = (PAIR_BANKS[pair] & full_idle) == 8'h00;
      pair_fits_taken[pair] = (PAIR_BANKS[pair] & full_taken | ~PAIR_BANKS[pair] & full_idle) == 8'h00;
    end
  end

  assign idle_fits = full_idle == 8'h00;

  // A third strip is taken only while the two queued strips hold at most half
  // of every plane's ring. A strip holds at most 16 rows, so the three then
  // never share a slot.
  logic [3:0] front_half;
  logic [3:0] back_half;
  logic descriptor_fits;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      front_half[p] = 6'(strip_rows[0][p]) + 6'(strip_rows[1][p]) <= 6'd16;
      back_half[p] = 6'(strip_rows[1][p]) + 6'(third_rows[p]) <= 6'd16;
    end
  end

  assign descriptor_fits = !descriptor_write && !valid_next[2]
                           && (!valid_next[1] || (strip_release ? &back_half : &front_half));
  assign held = fill_tvalid && !fill_tready;

  // the decision for each plane the beat may name
  logic [3:0][1:0] plane_bank_pair;
  logic [3:0] plane_complete;
  logic [3:0] plane_filling_next;
  logic [3:0] plane_ready;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      plane_bank_pair[p] = {beat_group[0], fill_base[p][0] ^ beat_row[0]};
      plane_complete[p] = beat_take && (is_texel && !plane_texel_error[p] && plane_texel_last[p]
                                        || is_homography && !plane_homography_error[p] && plane_homography_last[p]);
      plane_filling_next[p] = descriptor_write ? !descriptor_last : filling && !plane_complete[p];
      if (held) begin
        case (beat_kind)
          mpc_pkg::KIND_TEXEL: plane_ready[p] = pair_fits_idle[plane_bank_pair[p]];
          mpc_pkg::KIND_DESCRIPTOR: plane_ready[p] = descriptor_fits;
          default: plane_ready[p] = 1'b1;
        endcase
      end else if (plane_filling_next[p]) begin
        plane_ready[p] = beat_take && is_texel ? pair_fits_taken[plane_bank_pair[p]] : idle_fits;
      end else begin
        plane_ready[p] = descriptor_fits;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_tready <= 1'b0;
    end else begin
      fill_tready <= core_enable && plane_ready[beat_plane];
    end
  end

endmodule
