// Gather requests in the job's fixed order and landing of the returned rows.
module vsa_gather (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          job_start,
  input  logic [12:0]   cfg_n,
  input  logic [7:0]    cfg_lead,
  input  logic [24:0]   cfg_q_base,
  input  logic [24:0]   cfg_k_base,
  input  logic [24:0]   cfg_v_base,

  output logic          greq_valid,
  input  logic          greq_ready,
  output logic [31:0]   greq_addr,
  input  logic          rret_valid,
  output logic          rret_ready,
  input  logic [1023:0] rret_data,

  input  logic [12:0]   started,         // queries started in the job
  input  logic [12:0]   pv_done,         // queries whose value reads are done
  input  logic          stream_idle,
  input  logic [6:0]    blocks_built,
  input  logic [8:0]    len_even,
  input  logic [8:0]    len_odd,
  input  logic          held_read,       // a landing place was read into the shadow
  input  logic          k_hold,          // K banks are read two cycles on

  output logic [13:0]   keys_landed,
  output logic [12:0]   rows_landed,
  output logic          probe_landed,
  output logic [6:0]    blocks_landed,
  output logic [6:0]    blocks_iterated,

  output logic          iter_start,
  output logic [5:0]    iter_block,
  input  logic          key_valid,
  output logic          key_ready,
  input  logic [11:0]   key,
  input  logic          key_last,
  input  logic          merge_busy,

  output logic          kbuf_we,
  output logic          vbuf_we,
  output logic [7:0]    land_addr,
  output logic [1023:0] land_data,

  output logic          qrow_ce,
  output logic          qrow_we,
  output logic [7:0]    qrow_addr,
  output logic [255:0]  qrow_wdata,
  input  logic          qload_req,
  input  logic [5:0]    qload_row,
  output logic          qload_ack,
  output logic          qload_valid,
  output logic [1:0]    qload_pair
);

  // REQUEST ORDER
  logic        request_push;
  logic        request_probe;
  logic        request_key;
  logic        request_query;
  logic        request_krow;
  logic        request_vrow;
  logic [13:0] request_count;
  logic [11:0] request_key_index;
  logic [12:0] request_row;
  logic [6:0]  request_block;
  logic        request_last;
  logic [8:0]  request_len;

  assign request_len = request_block[0] ? len_odd : len_even;

  vsa_gather_walk u_request_walk (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (job_start),
    .step         (request_push),
    .n            (cfg_n),
    .list_len     (request_len),
    .is_probe     (request_probe),
    .is_key       (request_key),
    .is_query     (request_query),
    .is_krow      (request_krow),
    .is_vrow      (request_vrow),
    .count        (request_count),
    .key          (request_key_index),
    .row          (request_row),
    .block        (request_block),
    .segment_last (request_last),
    .next_last    ()
  );

  // PUSH CONDITIONS
  logic [8:0]  in_flight;       // pushed and not yet returned
  logic        lead_ok;
  logic        skid_valid;
  logic        push_ok;
  logic [13:0] keys_loaded;
  logic [12:0] rows_loaded;
  logic [13:0] key_ahead;
  logic [12:0] row_ahead;
  logic        block_open;
  logic        iterating;
  logic        iter_start_q;

  assign lead_ok = in_flight < {1'b0, cfg_lead};
  assign push_ok = lead_ok && !skid_valid;
  assign key_ahead = request_count - keys_loaded;
  assign row_ahead = request_row - rows_loaded;
  assign block_open = started >= {request_block, 6'd0};

  // A key may replace its ring slot only once the key 256 places earlier
  // has been read, and a query row only once the previous block's row in
  // the same entries has been loaded into the shadow registers.
  always_comb begin
    request_push = 1'b0;
    if (request_probe) request_push = push_ok;
    if (request_key) request_push = push_ok && (key_ahead < 14'd256);
    if (request_query) request_push = push_ok && (row_ahead < 13'd64);
    if (request_krow || request_vrow) request_push = push_ok && iterating && key_valid;
  end

  assign key_ready = (request_krow || request_vrow) && push_ok && iterating;

  // LIST ITERATOR
  assign iter_start = (request_krow || request_vrow) && !iterating && !iter_start_q && !merge_busy
                      && (blocks_built > request_block) && block_open;
  assign iter_block = request_block[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      iterating <= 1'b0;
      iter_start_q <= 1'b0;
      blocks_iterated <= '0;
    end else begin
      iter_start_q <= iter_start;
      if (iter_start) iterating <= 1'b1;
      else if (request_push && key_last && iterating) iterating <= 1'b0;
      if (request_push && request_vrow && request_last) blocks_iterated <= blocks_iterated + 7'd1;
    end
  end

  // REQUEST ADDRESS
  // probe_first and probe_slot are registered copies of terms of cfg_n,
  // which changes only at the edge that raises job_start. A copy lags cfg_n
  // only in the job_start cycle, which clears the port, the walks and the
  // counts, and no row returns then, so neither copy is used stale. This
  // keeps cfg_n's adders and its gated launch clock off the address paths.
  logic [6:0]  probe_rows;
  logic [11:0] probe_first;     // first probe row, N - min(N, 64)
  logic [7:0]  probe_slot;      // V slot of probe row 0, 64 - min(N, 64)
  logic [11:0] row_index;
  logic [24:0] row_base;
  logic [31:0] push_addr;

  always_ff @(posedge clk) begin
    probe_first <= cfg_n[11:0] - {5'd0, probe_rows};
    probe_slot <= 8'd64 - {1'b0, probe_rows};
  end

  always_comb begin
    row_index = request_row[11:0];
    row_base = cfg_q_base;
    if (request_probe) row_index = probe_first + request_count[11:0];
    if (request_key) begin
      row_index = request_key_index;
      row_base = cfg_k_base;
    end
    if (request_krow) begin
      row_index = key;
      row_base = cfg_k_base;
    end
    if (request_vrow) begin
      row_index = key;
      row_base = cfg_v_base;
    end
  end

  assign probe_rows = (cfg_n >= 13'd64) ? 7'd64 : cfg_n[6:0];
  assign push_addr = {row_base + {13'd0, row_index}, 7'd0};

  // REQUEST PORT
  // greq_ready arrives late from the south edge, so it steers only the port,
  // skid and handshake registers, and the counts see a request one cycle
  // after it was taken.
  logic        taken;           // a request was taken in the previous cycle
  logic [31:0] skid_addr;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      greq_valid <= 1'b0;
      skid_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      greq_valid <= (greq_valid && !greq_ready) || skid_valid || request_push;
      skid_valid <= greq_valid && !greq_ready && (skid_valid || request_push);
      taken <= greq_valid && greq_ready;
    end
  end

  // A push finds the skid empty, so its address can always be kept there.
  always_ff @(posedge clk) begin
    if (greq_ready || !greq_valid) greq_addr <= skid_valid ? skid_addr : push_addr;
    if (request_push) skid_addr <= push_addr;
  end

  // RETURN PORT
  // The return is registered at the port because it arrives late from the
  // south edge, too late to reach the landing clock gate's enable. A row
  // taken at the port is accepted by the logic below one cycle later.
  logic accept;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) accept <= 1'b0;
    else accept <= rret_valid && rret_ready;
  end

  vsa_clock_gate u_land_gate (
    .clk         (clk),
    .enable      (rret_ready || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    land_data <= rret_data;
  end

  // RETURN ORDER
  logic        return_probe;
  logic        return_key;
  logic        return_query;
  logic        return_krow;
  logic        return_vrow;
  // Landing places need only the low bits of the walk position.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] return_count;
  logic [12:0] return_row;
  logic [11:0] return_key_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  return_block;
  logic        return_last;
  logic        return_next_last;
  logic [8:0]  return_len;

  assign return_len = return_block[0] ? len_odd : len_even;

  vsa_gather_walk u_return_walk (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (job_start),
    .step         (accept),
    .n            (cfg_n),
    .list_len     (return_len),
    .is_probe     (return_probe),
    .is_key       (return_key),
    .is_query     (return_query),
    .is_krow      (return_krow),
    .is_vrow      (return_vrow),
    .count        (return_count),
    .key          (return_key_index),
    .row          (return_row),
    .block        (return_block),
    .segment_last (return_last),
    .next_last    (return_next_last)
  );

  // COUNTS
  logic [8:0] outstanding;      // taken before the last cycle and not yet returned

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      in_flight <= '0;
      outstanding <= '0;
      keys_landed <= '0;
      rows_landed <= '0;
      probe_landed <= 1'b0;
      blocks_landed <= '0;
      keys_loaded <= '0;
      rows_loaded <= '0;
    end else begin
      in_flight <= in_flight + {8'd0, request_push} - {8'd0, accept};
      outstanding <= outstanding + {8'd0, taken} - {8'd0, accept};
      if (accept && return_key) keys_landed <= keys_landed + 14'd1;
      if (accept && return_query) rows_landed <= rows_landed + 13'd1;
      if (accept && return_probe && return_last) probe_landed <= 1'b1;
      if (accept && return_vrow && return_last) blocks_landed <= blocks_landed + 7'd1;
      if (held_read && keys_loaded != {cfg_n, 1'b0}) keys_loaded <= keys_loaded + 14'd1;
      else if (held_read) rows_loaded <= rows_loaded + 13'd1;
    end
  end

  // LANDING PLACES
  // The K rows of block b land once the last query of block b-1 has started
  // and its key reads have drained, the V rows once its value reads are done.
  logic k_land_ok;
  logic v_land_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_land_ok <= 1'b0;
      v_land_ok <= 1'b0;
    end else begin
      k_land_ok <= (started >= {return_block, 6'd0}) && stream_idle;
      v_land_ok <= pv_done >= {return_block, 6'd0};
    end
  end

  // QUERY-ROW RAM
  // A returned query row takes four write cycles, and a shadow load four
  // read cycles. q_left counts the cycles the RAM is still committed.
  logic [2:0] q_left;
  logic       q_writing;
  logic [1:0] q_step;
  logic       q_accept;
  logic       q_read_start;
  logic [5:0] q_row;
  logic       q_free_next;
  logic [2:0] q_left_next;
  logic       q_writing_next;

  // A shadow load never starts while a query row may be taken at the port.
  assign q_accept = accept && return_query;
  assign q_read_start = (q_left <= 3'd1) && qload_req && !q_accept && !qload_ack && !(rret_ready && return_query);
  assign q_left_next = (q_accept || q_read_start) ? 3'd4 : (q_left == 3'd0) ? 3'd0 : q_left - 3'd1;
  assign q_writing_next = q_accept || (q_writing && !q_read_start);
  assign q_free_next = q_left_next <= 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      q_left <= '0;
      q_writing <= 1'b0;
      qload_ack <= 1'b0;
      qload_valid <= 1'b0;
    end else begin
      q_left <= q_left_next;
      q_writing <= q_writing_next;
      qload_ack <= q_read_start;
      qload_valid <= (q_left != 3'd0) && !q_writing;
    end
  end

  always_ff @(posedge clk) begin
    if (q_accept) q_row <= return_row[5:0];
    if (q_read_start) q_row <= qload_row;
    if (q_accept || q_read_start) q_step <= 2'd0;
    else q_step <= q_step + 2'd1;
    qload_pair <= q_step;
  end

  assign qrow_ce = q_left != 3'd0;
  assign qrow_we = q_writing;
  assign qrow_addr = {q_row, q_step};
  assign qrow_wdata = land_data[q_step*256 +: 256];

  // K AND V LANDING
  // The port register is written again in the next cycle, so a K or V row
  // lands in the cycle it is accepted.
  assign kbuf_we = accept && (return_key || return_krow);
  assign vbuf_we = accept && (return_probe || return_vrow);
  assign land_addr = return_probe ? return_count[7:0] + probe_slot : return_count[7:0];

  // RETURN READY
  // The walk is one row behind the port while a row is being accepted, so
  // the row at the port is the walk's next one. Ready is set without knowing
  // whether the port takes a row now, and drops whenever that row could end
  // its segment or be a query row. It stays low until the walk has entered
  // the next segment, so the landing check never has to look past it.
  logic place_ok;
  logic pending_next;
  logic head_last;
  logic crossing;
  logic q_ok;

  always_comb begin
    place_ok = 1'b0;
    if (return_probe) place_ok = 1'b1;
    if (return_key) place_ok = !k_hold;
    if (return_query) place_ok = q_free_next;
    if (return_krow) place_ok = k_land_ok;
    if (return_vrow) place_ok = v_land_ok;
  end

  // A request counts from the cycle after it was taken, and a row that may
  // be taken now counts as returned.
  assign pending_next = {1'b0, outstanding} + {9'd0, taken} > {9'd0, accept} + {9'd0, rret_ready};
  assign head_last = accept ? return_next_last : return_last;
  assign crossing = accept && return_last;
  assign q_ok = !(q_writing_next && q_left_next >= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) rret_ready <= 1'b0;
    else rret_ready <= pending_next && place_ok && q_ok && !crossing && !(rret_ready && (head_last || return_query));
  end

endmodule
