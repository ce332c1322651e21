module dsr_grad (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        px_valid,
  input  logic        px_sof,
  input  logic        px_sol,
  input  logic        px_eol,
  input  logic        px_eof,
  input  logic [31:0] px_data,
  input  logic        px_vote,

  input  logic [10:0] set_thresh,
  input  logic        set_vote_en,

  output logic        lb0_ren,
  output logic [6:0]  lb0_raddr,
  input  logic [63:0] lb0_rdata,
  output logic        lb0_wen,
  output logic [6:0]  lb0_waddr,
  output logic [63:0] lb0_wdata,

  output logic        lb1_ren,
  output logic [6:0]  lb1_raddr,
  input  logic [63:0] lb1_rdata,
  output logic        lb1_wen,
  output logic [6:0]  lb1_waddr,
  output logic [63:0] lb1_wdata,

  output logic        vt_valid,
  output logic        vt_sof,
  output logic        vt_sol,
  output logic [2:0]  vt_h_cnt,
  output logic [13:0] vt_h_pos,
  output logic [2:0]  vt_v_cnt,
  output logic [13:0] vt_v_pos
);

  // beat and row position at the port

  logic [7:0] beat_count;
  logic [6:0] word_ahead;
  logic       first_row;
  logic [9:0] centre_row;

  logic       line_start;
  logic [7:0] in_beat;
  logic       in_row0;
  logic [9:0] in_centre;

  assign line_start = px_sol | px_sof;
  assign in_beat    = line_start ? 8'd0 : beat_count;
  assign in_row0    = px_sof | (first_row & ~px_sol);

  always_comb begin
    in_centre = centre_row;
    if (px_sof)
      in_centre = 10'd0;
    else if (px_sol && !first_row && centre_row != 10'd1023)
      in_centre = centre_row + 10'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 8'd0;
      word_ahead <= 7'd1;
      first_row  <= 1'b1;
      centre_row <= 10'd0;
    end else if (px_valid) begin
      beat_count <= in_beat + 8'd1;
      word_ahead <= in_beat[7:1] + 7'(in_beat[0]) + 7'd1;
      first_row  <= in_row0;
      centre_row <= in_centre;
    end
  end

  // threshold and vote enable held for the frame

  logic [10:0] thresh;
  logic        vote_en;

  always_ff @(posedge clk) begin
    if (px_valid && px_sof) begin
      thresh  <= set_thresh;
      vote_en <= set_vote_en;
    end
  end

  // line buffers

  // word w + 1 is read with beat 2w and arrives with beat 2w + 1, in time for
  // beats 2w + 2 and 2w + 3 (word 0 of the next line is read with beat 254).
  // word w is written with beat 2w + 1. reads fall on even beats and writes on
  // odd beats, so a read never meets a write.
  //
  // a word is held for back-to-back beats only. the two beats of a word can
  // only be split by a gap, and a gap makes the frame bad.
  logic        read_back;
  logic [63:0] word_mid;
  logic [31:0] high_top;
  logic [31:0] top_px;
  logic [31:0] mid_px;
  logic [31:0] even_data;

  assign lb0_ren   = px_valid & (line_start | ~beat_count[0]);
  assign lb0_raddr = line_start ? 7'd1 : word_ahead;
  assign lb0_wen   = px_valid & ~line_start & beat_count[0];
  assign lb0_waddr = beat_count[7:1];
  assign lb0_wdata = {px_data, even_data};

  assign lb1_ren   = lb0_ren;
  assign lb1_raddr = lb0_raddr;
  assign lb1_wen   = lb0_wen;
  assign lb1_waddr = lb0_waddr;
  assign lb1_wdata = word_mid;

  always_ff @(posedge clk) begin
    if (rst)
      read_back <= 1'b0;
    else
      read_back <= lb0_ren;
  end

  logic word_clk;
  logic even_clk;

  dsr_cg u_cg_word (.clk(clk), .en(read_back), .test_en(scan_en), .gclk(word_clk));
  dsr_cg u_cg_even (.clk(clk), .en(px_valid & ~beat_count[0]), .test_en(scan_en), .gclk(even_clk));

  always_ff @(posedge word_clk) begin
    word_mid <= lb0_rdata;
    high_top <= lb1_rdata[63:32];
  end

  always_ff @(posedge even_clk) begin
    even_data <= px_data;
  end

  // the half is picked by beat_count alone to keep the port markers off the
  // select. a line start finds beat_count even except at a frame restart,
  // and row 0 takes nothing from the line buffers.
  always_ff @(posedge clk) begin
    if (px_valid) begin
      if (beat_count[0]) begin
        top_px <= lb1_rdata[31:0];
        mid_px <= lb0_rdata[31:0];
      end else begin
        top_px <= high_top;
        mid_px <= word_mid[63:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(lb0_ren && lb0_wen));
  end

  // column terms

  logic [3:0][9:0] col_sum;
  logic [3:0][8:0] col_up;
  logic [3:0][8:0] col_down;
  logic [3:0][8:0] col_span;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      col_sum[i]  = {2'b00, top_px[8*i +: 8]} + {1'b0, mid_px[8*i +: 8], 1'b0} + {2'b00, px_data[8*i +: 8]};
      col_up[i]   = {1'b0, mid_px[8*i +: 8]} - {1'b0, top_px[8*i +: 8]};
      col_down[i] = {1'b0, px_data[8*i +: 8]} - {1'b0, mid_px[8*i +: 8]};
      col_span[i] = {1'b0, px_data[8*i +: 8]} - {1'b0, top_px[8*i +: 8]};
    end
  end

  // window: next beat, centre beat, last column of the beat before

  // the window shifts every cycle. a centre beat whose next beat does not
  // follow at once (end of line, end of frame, or a gap in a bad frame) sees
  // stale data in its right column, which only matters for a gap.
  logic            next_valid;
  logic [7:0]      next_beat;
  logic [9:0]      next_centre;
  logic            next_vote;
  logic [3:0][9:0] next_sum;
  logic [3:0][8:0] next_up;
  logic [3:0][8:0] next_down;
  logic [3:0][8:0] next_span;

  logic            win_valid;
  logic [7:0]      win_beat;
  logic [9:0]      win_centre;
  logic            win_vote;
  logic [3:0][9:0] win_sum;
  logic [3:0][8:0] win_up;
  logic [3:0][8:0] win_down;
  logic [3:0][8:0] win_span;

  logic [9:0]      left_sum;
  logic [8:0]      left_up;
  logic [8:0]      left_down;
  logic [8:0]      left_span;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      win_valid  <= 1'b0;
    end else begin
      next_valid <= px_valid & ~in_row0;
      win_valid  <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    next_beat   <= in_beat;
    next_centre <= in_centre;
    next_vote   <= px_vote;
    next_sum    <= col_sum;
    next_up     <= col_up;
    next_down   <= col_down;
    next_span   <= col_span;

    win_beat    <= next_beat;
    win_centre  <= next_centre;
    win_vote    <= next_vote;
    win_sum     <= next_sum;
    win_up      <= next_up;
    win_down    <= next_down;
    win_span    <= next_span;

    left_sum    <= win_sum[3];
    left_up     <= win_up[3];
    left_down   <= win_down[3];
    left_span   <= win_span[3];
  end

  // sobel sums

  logic [3:0][9:0]  sum_l;
  logic [3:0][9:0]  sum_r;
  logic [3:0][8:0]  up_l;
  logic [3:0][8:0]  up_r;
  logic [3:0][8:0]  down_l;
  logic [3:0][8:0]  down_r;
  logic [3:0][8:0]  span_l;
  logic [3:0][8:0]  span_r;

  logic [3:0][10:0] grad_u;
  logic [3:0][10:0] grad_d;
  logic [3:0][10:0] grad_l;
  logic [3:0][10:0] grad_r;
  logic [3:0][10:0] grad_x;
  logic [3:0][10:0] grad_y;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sum_l[i]  = (i == 0) ? left_sum  : win_sum[(i + 3) % 4];
      up_l[i]   = (i == 0) ? left_up   : win_up[(i + 3) % 4];
      down_l[i] = (i == 0) ? left_down : win_down[(i + 3) % 4];
      span_l[i] = (i == 0) ? left_span : win_span[(i + 3) % 4];
      sum_r[i]  = (i == 3) ? next_sum[0]  : win_sum[(i + 1) % 4];
      up_r[i]   = (i == 3) ? next_up[0]   : win_up[(i + 1) % 4];
      down_r[i] = (i == 3) ? next_down[0] : win_down[(i + 1) % 4];
      span_r[i] = (i == 3) ? next_span[0] : win_span[(i + 1) % 4];

      grad_u[i] = 11'($signed(up_l[i]))   + 11'($signed({win_up[i], 1'b0}))   + 11'($signed(up_r[i]));
      grad_d[i] = 11'($signed(down_l[i])) + 11'($signed({win_down[i], 1'b0})) + 11'($signed(down_r[i]));
      grad_y[i] = 11'($signed(span_l[i])) + 11'($signed({win_span[i], 1'b0})) + 11'($signed(span_r[i]));
      grad_l[i] = {1'b0, win_sum[i]} - {1'b0, sum_l[i]};
      grad_r[i] = {1'b0, sum_r[i]} - {1'b0, win_sum[i]};
      grad_x[i] = {1'b0, sum_r[i]} - {1'b0, sum_l[i]};
    end
  end

  // beat flags

  logic [3:0] win_mask;

  always_comb begin
    win_mask = {4{win_vote & vote_en & (win_centre != 10'd0)}};
    if (win_beat == 8'd0)
      win_mask[0] = 1'b0;
    if (win_beat == 8'd255)
      win_mask[3] = 1'b0;
  end

  logic             sums_valid;
  logic             sums_sof;
  logic             sums_sol;
  logic [3:0]       sums_mask;
  logic [7:0]       sums_beat;
  logic [9:0]       sums_centre;
  logic [3:0][10:0] sums_u;
  logic [3:0][10:0] sums_d;
  logic [3:0][10:0] sums_l;
  logic [3:0][10:0] sums_r;
  logic [3:0][10:0] sums_x;
  logic [3:0][10:0] sums_y;

  always_ff @(posedge clk) begin
    if (rst)
      sums_valid <= 1'b0;
    else
      sums_valid <= win_valid;
  end

  always_ff @(posedge clk) begin
    sums_sof    <= (win_beat == 8'd0) & (win_centre == 10'd0);
    sums_sol    <= (win_beat == 8'd0);
    sums_mask   <= win_mask;
    sums_beat   <= win_beat;
    sums_centre <= win_centre;
    sums_u      <= grad_u;
    sums_d      <= grad_d;
    sums_l      <= grad_l;
    sums_r      <= grad_r;
    sums_x      <= grad_x;
    sums_y      <= grad_y;
  end

  // magnitudes and the two differences taken along the gradient

  function automatic logic [9:0] along(input logic [10:0] diff, input logic negative);
    logic [10:0] turned;
    turned = negative ? -diff : diff;
    along  = turned[10] ? 10'd0 : turned[9:0];
  endfunction

  logic [3:0][9:0] abs_x;
  logic [3:0][9:0] abs_y;
  logic [3:0][9:0] first_h;
  logic [3:0][9:0] second_h;
  logic [3:0][9:0] first_v;
  logic [3:0][9:0] second_v;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      abs_x[i]    = 10'(sums_x[i][10] ? -sums_x[i] : sums_x[i]);
      abs_y[i]    = 10'(sums_y[i][10] ? -sums_y[i] : sums_y[i]);
      first_h[i]  = along(sums_u[i], sums_y[i][10]);
      second_h[i] = along(sums_d[i], sums_y[i][10]);
      first_v[i]  = along(sums_l[i], sums_x[i][10]);
      second_v[i] = along(sums_r[i], sums_x[i][10]);
    end
  end

  logic            mag_valid;
  logic            mag_sof;
  logic            mag_sol;
  logic [3:0]      mag_mask;
  logic [7:0]      mag_beat;
  logic [7:0]      mag_beat_less;
  logic [9:0]      mag_centre;
  logic [9:0]      mag_centre_less;
  logic [3:0][9:0] mag_x;
  logic [3:0][9:0] mag_y;
  logic [3:0][9:0] mag_first_h;
  logic [3:0][9:0] mag_second_h;
  logic [3:0][9:0] mag_first_v;
  logic [3:0][9:0] mag_second_v;

  always_ff @(posedge clk) begin
    if (rst)
      mag_valid <= 1'b0;
    else
      mag_valid <= sums_valid;
  end

  always_ff @(posedge clk) begin
    mag_sof         <= sums_sof;
    mag_sol         <= sums_sol;
    mag_mask        <= sums_mask;
    mag_beat        <= sums_beat;
    mag_beat_less   <= sums_beat - 8'd1;
    mag_centre      <= sums_centre;
    mag_centre_less <= sums_centre - 10'd1;
    mag_x           <= abs_x;
    mag_y           <= abs_y;
    mag_first_h     <= first_h;
    mag_second_h    <= second_h;
    mag_first_v     <= first_v;
    mag_second_v    <= second_v;
  end

  // edge tests and divider operands

  logic [3:0]       above;
  logic [3:0]       edge_h;
  logic [3:0]       edge_v;
  logic [3:0][10:0] total_h;
  logic [3:0][10:0] total_v;
  logic [3:0][15:0] num_h;
  logic [3:0][15:0] num_v;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic flat_h, flat_v, sharp_h, sharp_v, balanced_h, balanced_v;
      above[i]   = ({1'b0, mag_x[i]} + {1'b0, mag_y[i]}) >= thresh;
      flat_h     = {mag_x[i], 1'b0} < {1'b0, mag_y[i]};
      flat_v     = {mag_y[i], 1'b0} < {1'b0, mag_x[i]};
      sharp_h    = {2'b00, mag_y[i]} >= {thresh, 1'b0};
      sharp_v    = {2'b00, mag_x[i]} >= {thresh, 1'b0};
      balanced_h = ({mag_first_h[i], 3'b000} >= {3'b000, mag_second_h[i]})
                 & ({mag_second_h[i], 3'b000} >= {3'b000, mag_first_h[i]});
      balanced_v = ({mag_first_v[i], 3'b000} >= {3'b000, mag_second_v[i]})
                 & ({mag_second_v[i], 3'b000} >= {3'b000, mag_first_v[i]});
      edge_h[i]  = mag_mask[i] & above[i] & flat_h & (balanced_h | sharp_h);
      edge_v[i]  = mag_mask[i] & above[i] & flat_v & (balanced_v | sharp_v);
      total_h[i] = {1'b0, mag_first_h[i]} + {1'b0, mag_second_h[i]};
      total_v[i] = {1'b0, mag_first_v[i]} + {1'b0, mag_second_v[i]};
      num_h[i]   = {1'b0, mag_second_h[i], 5'd0} + {6'd0, mag_second_h[i]} + {6'd0, mag_first_h[i]};
      num_v[i]   = {1'b0, mag_second_v[i], 5'd0} + {6'd0, mag_second_v[i]} + {6'd0, mag_first_v[i]};
    end
  end

  logic             class_valid;
  logic             class_sof;
  logic             class_sol;
  logic [7:0]       class_beat;
  logic [7:0]       class_beat_less;
  logic [9:0]       class_centre;
  logic [9:0]       class_centre_less;
  logic [3:0]       class_h;
  logic [3:0]       class_v;
  logic [3:0][10:0] class_total_h;
  logic [3:0][10:0] class_total_v;
  logic [3:0][15:0] class_num_h;
  logic [3:0][15:0] class_num_v;

  always_ff @(posedge clk) begin
    if (rst)
      class_valid <= 1'b0;
    else
      class_valid <= mag_valid;
  end

  always_ff @(posedge clk) begin
    class_sof         <= mag_sof;
    class_sol         <= mag_sol;
    class_beat        <= mag_beat;
    class_beat_less   <= mag_beat_less;
    class_centre      <= mag_centre;
    class_centre_less <= mag_centre_less;
    class_h           <= edge_h;
    class_v           <= edge_v;
    class_total_h     <= total_h;
    class_total_v     <= total_v;
    class_num_h       <= num_h;
    class_num_v       <= num_v;
  end

  // first pixel of each kind

  function automatic logic [3:0] lowest(input logic [3:0] bits);
    lowest = bits & ~{bits[2:0], 1'b0} & ~{bits[1:0], 2'b0} & ~{bits[0], 3'b0};
  endfunction

  function automatic logic [2:0] count(input logic [3:0] bits);
    count = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  logic [3:0]  pick_h;
  logic [3:0]  pick_v;
  logic [15:0] pick_num_h;
  logic [15:0] pick_num_v;
  logic [10:0] pick_total_h;
  logic [10:0] pick_total_v;
  logic [9:0]  pick_column;
  logic [9:0]  pick_column_less;

  always_comb begin
    pick_h           = lowest(class_h);
    pick_v           = lowest(class_v);
    pick_num_h       = '0;
    pick_num_v       = '0;
    pick_total_h     = '0;
    pick_total_v     = '0;
    pick_column      = '0;
    pick_column_less = '0;
    for (int i = 0; i < 4; i++) begin
      pick_num_h   |= class_num_h[i] & {16{pick_h[i]}};
      pick_total_h |= class_total_h[i] & {11{pick_h[i]}};
      pick_num_v   |= class_num_v[i] & {16{pick_v[i]}};
      pick_total_v |= class_total_v[i] & {11{pick_v[i]}};
      pick_column  |= {class_beat, 2'(i)} & {10{pick_v[i]}};
      if (i == 0)
        pick_column_less |= {class_beat_less, 2'd3} & {10{pick_v[i]}};
      else
        pick_column_less |= {class_beat, 2'(i - 1)} & {10{pick_v[i]}};
    end
  end

  logic        sel_valid;
  logic        sel_sof;
  logic        sel_sol;
  logic [2:0]  sel_count_h;
  logic [2:0]  sel_count_v;
  logic [15:0] sel_num_h;
  logic [15:0] sel_num_v;
  logic [10:0] sel_total_h;
  logic [10:0] sel_total_v;
  logic [12:0] sel_triple_h;
  logic [12:0] sel_triple_v;
  logic [9:0]  sel_base_h;
  logic [9:0]  sel_base_less_h;
  logic [9:0]  sel_base_v;
  logic [9:0]  sel_base_less_v;

  always_ff @(posedge clk) begin
    if (rst)
      sel_valid <= 1'b0;
    else
      sel_valid <= class_valid;
  end

  // the operands of a kind are taken only for a beat that holds a pixel of
  // that kind. the divider stage and the vote position use them only then.
  logic sel_h_clk;
  logic sel_v_clk;

  dsr_cg u_cg_sel_h (.clk(clk), .en(|class_h), .test_en(scan_en), .gclk(sel_h_clk));
  dsr_cg u_cg_sel_v (.clk(clk), .en(|class_v), .test_en(scan_en), .gclk(sel_v_clk));

  always_ff @(posedge clk) begin
    sel_sof     <= class_sof;
    sel_sol     <= class_sol;
    sel_count_h <= count(class_h);
    sel_count_v <= count(class_v);
  end

  always_ff @(posedge sel_h_clk) begin
    sel_num_h       <= pick_num_h;
    sel_total_h     <= pick_total_h;
    sel_triple_h    <= {2'b00, pick_total_h} + {1'b0, pick_total_h, 1'b0};
    sel_base_h      <= class_centre;
    sel_base_less_h <= class_centre_less;
  end

  always_ff @(posedge sel_v_clk) begin
    sel_num_v       <= pick_num_v;
    sel_total_v     <= pick_total_v;
    sel_triple_v    <= {2'b00, pick_total_v} + {1'b0, pick_total_v, 1'b0};
    sel_base_v      <= pick_column;
    sel_base_less_v <= pick_column_less;
  end

  // quotient, upper two bits

  // q = floor(num / 2T) is 0 to 15, or 16 when num >= 32T
  function automatic logic [18:0] upper(input logic [15:0] num, input logic [10:0] total,
                                        input logic [12:0] triple);
    logic signed [17:0] less_8, less_16, less_24;
    logic [1:0]         bits;
    logic [15:0]        rest;
    less_8  = $signed({2'b00, num}) - $signed({4'b0000, total, 3'b000});
    less_16 = $signed({2'b00, num}) - $signed({3'b000, total, 4'b0000});
    less_24 = $signed({2'b00, num}) - $signed({2'b00, triple, 3'b000});
    if (!less_24[17]) begin
      bits = 2'd3;
      rest = less_24[15:0];
    end else if (!less_16[17]) begin
      bits = 2'd2;
      rest = less_16[15:0];
    end else if (!less_8[17]) begin
      bits = 2'd1;
      rest = less_8[15:0];
    end else begin
      bits = 2'd0;
      rest = num;
    end
    upper = {num >= {total, 5'd0}, bits, rest};
  endfunction

  logic [18:0] upper_h;
  logic [18:0] upper_v;

  assign upper_h = upper(sel_num_h, sel_total_h, sel_triple_h);
  assign upper_v = upper(sel_num_v, sel_total_v, sel_triple_v);

  logic        div_valid;
  logic        div_sof;
  logic        div_sol;
  logic [2:0]  div_count_h;
  logic [2:0]  div_count_v;
  logic        div_full_h;
  logic        div_full_v;
  logic [1:0]  div_bits_h;
  logic [1:0]  div_bits_v;
  logic [15:0] div_rest_h;
  logic [15:0] div_rest_v;
  logic [10:0] div_total_h;
  logic [10:0] div_total_v;
  logic [12:0] div_triple_h;
  logic [12:0] div_triple_v;
  logic [9:0]  div_base_h;
  logic [9:0]  div_base_less_h;
  logic [9:0]  div_base_v;
  logic [9:0]  div_base_less_v;

  always_ff @(posedge clk) begin
    if (rst)
      div_valid <= 1'b0;
    else
      div_valid <= sel_valid;
  end

  logic div_h_clk;
  logic div_v_clk;

  dsr_cg u_cg_div_h (.clk(clk), .en(sel_count_h != 3'd0), .test_en(scan_en), .gclk(div_h_clk));
  dsr_cg u_cg_div_v (.clk(clk), .en(sel_count_v != 3'd0), .test_en(scan_en), .gclk(div_v_clk));

  always_ff @(posedge clk) begin
    div_sof     <= sel_sof;
    div_sol     <= sel_sol;
    div_count_h <= sel_count_h;
    div_count_v <= sel_count_v;
  end

  always_ff @(posedge div_h_clk) begin
    {div_full_h, div_bits_h, div_rest_h} <= upper_h;
    div_total_h                          <= sel_total_h;
    div_triple_h                         <= sel_triple_h;
    div_base_h                           <= sel_base_h;
    div_base_less_h                      <= sel_base_less_h;
  end

  always_ff @(posedge div_v_clk) begin
    {div_full_v, div_bits_v, div_rest_v} <= upper_v;
    div_total_v                          <= sel_total_v;
    div_triple_v                         <= sel_triple_v;
    div_base_v                           <= sel_base_v;
    div_base_less_v                      <= sel_base_less_v;
  end

  // quotient, lower two bits, and the position 16 base - 8 + q

  function automatic logic [13:0] position(input logic full, input logic [1:0] bits, input logic [15:0] rest,
                                           input logic [10:0] total, input logic [12:0] triple,
                                           input logic [9:0] base, input logic [9:0] base_less);
    logic [1:0] low;
    if (rest >= 16'({triple, 1'b0}))
      low = 2'd3;
    else if (rest >= 16'({total, 2'b00}))
      low = 2'd2;
    else if (rest >= 16'({total, 1'b0}))
      low = 2'd1;
    else
      low = 2'd0;
    if (full)
      position = {base, 4'd8};
    else
      position = {bits[1] ? base : base_less, ~bits[1], bits[0], low};
  endfunction

  logic [13:0] pos_h;
  logic [13:0] pos_v;

  assign pos_h = position(div_full_h, div_bits_h, div_rest_h, div_total_h, div_triple_h, div_base_h, div_base_less_h);
  assign pos_v = position(div_full_v, div_bits_v, div_rest_v, div_total_v, div_triple_v, div_base_v, div_base_less_v);

  always_ff @(posedge clk) begin
    if (rst) begin
      vt_valid <= 1'b0;
      vt_sof   <= 1'b0;
      vt_sol   <= 1'b0;
    end else begin
      vt_valid <= div_valid;
      vt_sof   <= div_valid & div_sof;
      vt_sol   <= div_valid & div_sol;
    end
  end

  always_ff @(posedge clk) begin
    vt_h_cnt <= div_count_h;
    vt_h_pos <= (div_count_h != 3'd0) ? pos_h : 14'd0;
    vt_v_cnt <= div_count_v;
    vt_v_pos <= (div_count_v != 3'd0) ? pos_v : 14'd0;
  end

endmodule
