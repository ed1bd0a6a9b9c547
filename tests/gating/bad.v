module merano_chip(clk, rst_n, scan_en, test_mode, load, mark, word_in, toggle_in, word_out, flag_out, toggle_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input load;
  input mark;
  input [3:0] word_in;
  input toggle_in;
  output [3:0] word_out;
  output [1:0] flag_out;
  output toggle_out;
  wire load_buffered;
  wire mark_buffered;
  wire clk_word;
  wire clk_word_leaf;
  wire sync_first;
  wire [3:0] word_next;
  wire [1:0] flag_next;
  sg13g2_buf_2 load_buffer (
    .X(load_buffered),
    .A(load)
  );
  sg13g2_mux2_1 word_hold_0 (
    .X(word_next[0]),
    .A0(word_out[0]),
    .A1(word_in[0]),
    .S(load_buffered)
  );
  sg13g2_mux2_1 word_hold_1 (
    .X(word_next[1]),
    .A0(word_out[1]),
    .A1(word_in[1]),
    .S(load_buffered)
  );
  sg13g2_mux2_1 word_hold_2 (
    .X(word_next[2]),
    .A0(word_out[2]),
    .A1(word_in[2]),
    .S(load_buffered)
  );
  sg13g2_mux2_1 word_hold_3 (
    .X(word_next[3]),
    .A0(word_out[3]),
    .A1(word_in[3]),
    .S(load_buffered)
  );
  sg13g2_dfrbpq_1 \u_core.u_detector.word[0]  (
    .Q(word_out[0]),
    .CLK(clk),
    .D(word_next[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_core.u_detector.word[1]  (
    .Q(word_out[1]),
    .CLK(clk),
    .D(word_next[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_core.u_detector.word[2]  (
    .Q(word_out[2]),
    .CLK(clk),
    .D(word_next[2]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_core.u_detector.word[3]  (
    .Q(word_out[3]),
    .CLK(clk),
    .D(word_next[3]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_core.u_cnv_port.u_sync_toggle.sync_q1  (
    .Q(sync_first),
    .CLK(clk),
    .D(toggle_in),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_core.u_cnv_port.u_sync_toggle.sync_q2  (
    .Q(toggle_out),
    .CLK(clk),
    .D(sync_first),
    .RESET_B(rst_n)
  );
  wire flag_inverse_0;
  wire flag_inverse_1;
  wire [1:0] flag_d;
  sg13g2_buf_1 mark_buffer (
    .X(mark_buffered),
    .A(mark)
  );
  sg13g2_a22oi_1 flag_hold_0 (
    .Y(flag_next[0]),
    .A1(mark_buffered),
    .A2(word_in[0]),
    .B1(flag_inverse_0),
    .B2(flag_out[0])
  );
  sg13g2_a22oi_1 flag_hold_1 (
    .Y(flag_next[1]),
    .A1(mark_buffered),
    .A2(word_in[1]),
    .B1(flag_inverse_1),
    .B2(flag_out[1])
  );
  sg13g2_inv_1 flag_mark_0 (
    .Y(flag_inverse_0),
    .A(mark_buffered)
  );
  sg13g2_inv_1 flag_data_0 (
    .Y(flag_d[0]),
    .A(flag_next[0])
  );
  sg13g2_inv_1 flag_mark_1 (
    .Y(flag_inverse_1),
    .A(mark_buffered)
  );
  sg13g2_inv_1 flag_data_1 (
    .Y(flag_d[1]),
    .A(flag_next[1])
  );
  sg13g2_dfrbpq_1 \u_core.u_detector.flag[0]  (
    .Q(flag_out[0]),
    .CLK(clk),
    .D(flag_d[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_core.u_detector.flag[1]  (
    .Q(flag_out[1]),
    .CLK(clk),
    .D(flag_d[1]),
    .RESET_B(rst_n)
  );
endmodule
