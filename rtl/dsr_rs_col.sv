module dsr_rs_col #(
  parameter int START_DELAY = 27,
  parameter int LATENCY = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_sof,
  input  logic         in_eof,
  input  logic         in_sol,
  input  logic         in_eol,
  input  logic [31:0]  in_data,

  input  logic [23:0]  coef_beta,

  output logic [3:0]   ss_ren,
  output logic [27:0]  ss_raddr,
  input  logic [255:0] ss_rdata,
  output logic [3:0]   ss_wen,
  output logic [27:0]  ss_waddr,
  output logic [255:0] ss_wdata,

  output logic         out_valid,
  output logic         out_sof,
  output logic         out_eof,
  output logic         out_sol,
  output logic         out_eol,
  output logic [31:0]  out_data
);

  // row start to first output beat without padding
  localparam int COL_STAGES = 6;

  // the line ends follow from the beat count
  logic unused_eol;
  assign unused_eol = in_eol;

  // input line tracking
  logic        in_frame;
  logic [10:0] in_row;
  logic [1:0]  write_store;
  logic [7:0]  write_beat;
  logic        beat_taken;
  logic [10:0] next_row;
  logic [10:0] beat_row;
  logic [1:0]  beat_store;
  logic [7:0]  beat_index;

  // the row count stops at 2047, well past the largest frame
  assign beat_taken = in_valid && (in_frame || in_sof);
  assign next_row = (in_row == 11'h7ff) ? in_row : in_row + 11'd1;
  assign beat_row = in_sof ? 11'd0 : (in_sol ? next_row : in_row);
  assign beat_store = in_sol ? write_store + 2'd1 : write_store;
  assign beat_index = in_sol ? 8'd0 : write_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      in_row <= '0;
      write_store <= '0;
      write_beat <= '0;
    end else if (beat_taken) begin
      in_frame <= !in_eof;
      in_row <= beat_row;
      write_store <= beat_store;
      write_beat <= beat_index + 8'd1;
    end
  end

  // line store writes, one word after every second beat
  logic [31:0] write_low;
  logic [3:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
    end else begin
      write_enable <= '0;
      if (beat_taken && beat_index[0]) begin
        write_enable[beat_store] <= 1'b1;
      end
    end
  end

  logic low_clk;
  logic word_clk;

  dsr_cg u_cg_low (.clk(clk), .en(beat_taken & ~beat_index[0]), .test_en(scan_en), .gclk(low_clk));
  dsr_cg u_cg_word (.clk(clk), .en(beat_taken & beat_index[0]), .test_en(scan_en), .gclk(word_clk));

  always_ff @(posedge low_clk) begin
    write_low <= in_data;
  end

  always_ff @(posedge word_clk) begin
    write_address <= beat_index[7:1];
    write_data <= {in_data, write_low};
  end

  assign ss_wen = write_enable;
  assign ss_waddr = {4{write_address}};
  assign ss_wdata = {4{write_data}};

  // The start of line y+2 schedules output row y. The last two rows of a frame
  // have no such line and are scheduled 1 and 257 cycles after the eof beat
  // instead, which keeps the line spacing whatever the next frame does.
  logic [1:0] tail_left;
  logic [7:0] tail_timer;
  logic       tail_first;
  logic       tail_event;
  logic       line_event;

  assign tail_event = (tail_left != 2'd0) && (tail_timer == 8'd0);
  assign line_event = beat_taken && in_sol && (beat_row >= 11'd2) && (beat_row <= 11'd1025);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_left <= '0;
      tail_timer <= '0;
      tail_first <= 1'b0;
    end else if (beat_taken && in_eof && (beat_row >= 11'd1) && (beat_row <= 11'd1023)) begin
      tail_left <= 2'd2;
      tail_timer <= '0;
      tail_first <= (beat_row == 11'd1);
    end else if (tail_left != 2'd0) begin
      tail_timer <= tail_timer + 8'd1;
      if (tail_timer == 8'd0) begin
        tail_left <= tail_left - 2'd1;
      end
    end
  end

  // pending row start, centre store of the row and edge clamps
  logic [1:0]  pending_centre;
  logic        pending_first;
  logic        pending_last;
  logic [7:0]  start_count;
  logic        row_load;

  assign row_load = (start_count == 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= '0;
    end else if (tail_event || line_event) begin
      start_count <= 8'(START_DELAY - 1);
    end else if (start_count != 8'd0) begin
      start_count <= start_count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_event) begin
      pending_centre <= (tail_left == 2'd2) ? write_store - 2'd1 : pending_centre + 2'd1;
      pending_first <= (tail_left == 2'd2) && tail_first;
      pending_last <= (tail_left == 2'd1);
    end else if (line_event) begin
      pending_centre <= beat_store - 2'd2;
      pending_first <= (beat_row == 11'd2);
      pending_last <= 1'b0;
    end
  end

  // output row sequencer
  logic       row_run;
  logic [7:0] row_beat;
  logic [1:0] row_up;
  logic [1:0] row_centre;
  logic [1:0] row_down;
  logic       row_first;
  logic       row_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_run <= 1'b0;
      row_beat <= '0;
      row_first <= 1'b0;
      row_last <= 1'b0;
    end else if (row_load) begin
      row_run <= 1'b1;
      row_beat <= '0;
      row_first <= pending_first;
      row_last <= pending_last;
    end else if (row_run) begin
      row_beat <= row_beat + 8'd1;
      row_run <= (row_beat != 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      row_up <= pending_first ? pending_centre : pending_centre - 2'd1;
      row_centre <= pending_centre;
      row_down <= pending_last ? pending_centre : pending_centre + 2'd1;
    end
  end

  // factors of the output frame, taken as its row 0 starts
  logic [23:0] beta;
  logic [25:0] beta_3;
  logic [33:0] column_origin;
  logic        factor_clk;

  dsr_cg u_cg_factor (.clk(clk), .en(rst | (row_load & pending_first)), .test_en(scan_en), .gclk(factor_clk));

  always_ff @(posedge factor_clk) begin
    if (rst) begin
      beta <= '0;
      beta_3 <= '0;
      column_origin <= '0;
    end else begin
      beta <= coef_beta;
      beta_3 <= {{2{coef_beta[23]}}, coef_beta} + {coef_beta[23], coef_beta, 1'b0};
      column_origin <= {-{coef_beta[23], coef_beta}, 9'd0};
    end
  end

  // stage 1: store reads, and beta * (x - 512) for the first column of the beat.
  // The sum is split at bit 24 with the carry of the low part applied one beat
  // late to the high part, so the true high part is column_high + column_carry.
  logic [3:0]  read_enable;
  logic [6:0]  read_address;
  logic [3:0]  row_stores;
  logic [23:0] column_low;
  logic [9:0]  column_high;
  logic        column_carry;
  logic [33:0] column_step;
  logic [1:0]  s1_up;
  logic [1:0]  s1_centre;
  logic [1:0]  s1_down;
  logic        s1_half;

  assign row_stores = (4'd1 << row_up) | (4'd1 << row_centre) | (4'd1 << row_down);
  assign column_step = {{8{beta[23]}}, beta, 2'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
    end else begin
      read_enable <= (row_run && !row_beat[0]) ? row_stores : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= row_beat[7:1];
    s1_up <= row_up;
    s1_centre <= row_centre;
    s1_down <= row_down;
    s1_half <= row_beat[0];
    if (row_run && row_beat == 8'd0) begin
      column_low <= column_origin[23:0];
      column_high <= column_origin[33:24];
      column_carry <= 1'b0;
    end else if (row_run) begin
      {column_carry, column_low} <= {1'b0, column_low} + {1'b0, column_step[23:0]};
      column_high <= column_high + column_step[33:24] + {9'd0, column_carry};
    end
  end

  assign ss_ren = read_enable;
  assign ss_raddr = {4{read_address}};

  // stage 2: column offsets of the four pixels
  logic [33:0] pixel_step [4];
  logic [3:0]  s2_carry;
  logic [9:0]  s2_high [4];
  logic        s2_column_carry;
  logic [1:0]  s2_up;
  logic [1:0]  s2_centre;
  logic [1:0]  s2_down;
  logic        s2_half;
  logic [3:0]  read_done;

  assign pixel_step[0] = '0;
  assign pixel_step[1] = {{10{beta[23]}}, beta};
  assign pixel_step[2] = {{9{beta[23]}}, beta, 1'b0};
  assign pixel_step[3] = {{8{beta_3[25]}}, beta_3};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s2_carry[i] <= 1'((25'(column_low) + 25'(pixel_step[i][23:0])) >> 24);
      s2_high[i] <= column_high + pixel_step[i][33:24];
    end
    s2_column_carry <= column_carry;
    s2_up <= s1_up;
    s2_centre <= s1_centre;
    s2_down <= s1_down;
    s2_half <= s1_half;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= '0;
    end else begin
      read_done <= read_enable;
    end
  end

  // stage 3: read words, row pair and weight of each pixel
  logic [63:0] store_word [4];
  logic [9:0]  offset [4];
  logic [1:0]  s3_store_a [4];
  logic [1:0]  s3_store_b [4];
  logic [7:0]  s3_weight [4];
  logic        s3_half;

  for (genvar s = 0; s < 4; s++) begin : g_store
    logic        store_clk;
    logic [63:0] word;

    dsr_cg u_cg_store (.clk(clk), .en(read_done[s]), .test_en(scan_en), .gclk(store_clk));

    always_ff @(posedge store_clk) begin
      word <= ss_rdata[s*64 +: 64];
    end

    assign store_word[s] = word;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      offset[i] = s2_high[i] + {9'd0, s2_carry[i]} + {9'd0, s2_column_carry};
    end
  end

  // A negative offset takes rows y-1 and y, otherwise rows y and y+1. The
  // angle limit keeps beta within 8245952, so the offset stays below one row.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s3_store_a[i] <= offset[i][9] ? s2_up : s2_centre;
      s3_store_b[i] <= offset[i][9] ? s2_centre : s2_down;
      s3_weight[i] <= offset[i][7:0];
    end
    s3_half <= s2_half;
  end

  // stage 4: pixel pair
  logic [7:0] pixel_a [4];
  logic [7:0] pixel_b [4];
  logic [7:0] s4_base [4];
  logic [8:0] s4_diff [4];
  logic [7:0] s4_weight [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pixel_a[i] = store_word[s3_store_a[i]][{s3_half, 2'(i), 3'd0} +: 8];
      pixel_b[i] = store_word[s3_store_b[i]][{s3_half, 2'(i), 3'd0} +: 8];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s4_base[i] <= pixel_a[i];
      s4_diff[i] <= {1'b0, pixel_b[i]} - {1'b0, pixel_a[i]};
      s4_weight[i] <= s3_weight[i];
    end
  end

  // stage 5: weighted difference in two halves of the weight
  logic [7:0]  s5_base [4];
  logic [12:0] s5_low [4];
  logic [12:0] s5_high [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s5_base[i] <= s4_base[i];
      s5_low[i] <= 13'($signed(s4_diff[i]) * $signed({1'b0, s4_weight[i][3:0]}));
      s5_high[i] <= 13'($signed(s4_diff[i]) * $signed({1'b0, s4_weight[i][7:4]}));
    end
  end

  // stage 6: (a * (256 - f) + b * f + 128) >> 8 written as a + (b - a) * f / 256
  logic [15:0] blend [4];
  logic [31:0] s6_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      blend[i] = {s5_base[i], 8'h80} + {{3{s5_low[i][12]}}, s5_low[i]} + {s5_high[i][11:0], 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s6_data[i*8 +: 8] <= blend[i][15:8];
    end
  end

  // markers, regenerated from the row sequencer
  logic [4:0] marker [COL_STAGES+1];

  assign marker[0] = {row_run,
                      row_run && row_beat == 8'd0 && row_first,
                      row_run && row_beat == 8'd255 && row_last,
                      row_run && row_beat == 8'd0,
                      row_run && row_beat == 8'd255};

  for (genvar stage = 1; stage <= COL_STAGES; stage++) begin : g_marker
    always_ff @(posedge clk) begin
      if (rst) begin
        marker[stage] <= '0;
      end else begin
        marker[stage] <= marker[stage-1];
      end
    end
  end

  // Padding up to LATENCY. A LATENCY below COL_STAGES gives an empty array and
  // stops elaboration.
  localparam int PAD = LATENCY - COL_STAGES;

  logic [4:0]  pad_marker [PAD+1];
  logic [31:0] pad_data [PAD+1];

  assign pad_marker[0] = marker[COL_STAGES];
  assign pad_data[0] = s6_data;

  for (genvar stage = 1; stage <= PAD; stage++) begin : g_pad
    always_ff @(posedge clk) begin
      if (rst) begin
        pad_marker[stage] <= '0;
      end else begin
        pad_marker[stage] <= pad_marker[stage-1];
      end
      pad_data[stage] <= pad_data[stage-1];
    end
  end

  assign {out_valid, out_sof, out_eof, out_sol, out_eol} = pad_marker[PAD];
  assign out_data = pad_data[PAD];

  // the timer takes a cycle to load the sequencer and holds one start at a time
  assert property (@(posedge clk) START_DELAY >= 2 && START_DELAY <= 255);

endmodule
