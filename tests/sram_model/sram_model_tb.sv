// The project's SRAM model against the kit's behavioural core, on random accesses
`timescale 1ns/1ps

module sram_model_tb;

  localparam int CYCLES = 40000;

  logic        clk;
  logic        a_men, a_wen, a_ren, a_bist_en, a_bist_men, a_bist_wen, a_bist_ren;
  logic        b_men, b_wen, b_ren, b_bist_en, b_bist_men, b_bist_wen, b_bist_ren;
  logic [7:0]  a_addr, a_bist_addr, b_addr, b_bist_addr;
  logic [31:0] a_din, a_bm, a_bist_din, a_bist_bm;
  logic [31:0] b_din, b_bm, b_bist_din, b_bist_bm;
  logic [31:0] model_a, model_b, kit_a, kit_b;
  logic [31:0] random_state;
  int errors;
  int reads;

  // The model finds its macro number in its path, as in the design
  for (genvar n = 0; n < 1; n++) begin : g_fifo
    RM_IHPSG13_2P_256x32_c2_bm_bist u_model (
      .A_CLK (clk), .A_MEN (a_men), .A_WEN (a_wen), .A_REN (a_ren), .A_ADDR (a_addr), .A_DIN (a_din),
      .A_DLY (1'b1), .A_DOUT (model_a), .A_BM (a_bm),
      .A_BIST_CLK (clk), .A_BIST_EN (a_bist_en), .A_BIST_MEN (a_bist_men), .A_BIST_WEN (a_bist_wen),
      .A_BIST_REN (a_bist_ren), .A_BIST_ADDR (a_bist_addr), .A_BIST_DIN (a_bist_din), .A_BIST_BM (a_bist_bm),
      .B_CLK (clk), .B_MEN (b_men), .B_WEN (b_wen), .B_REN (b_ren), .B_ADDR (b_addr), .B_DIN (b_din),
      .B_DLY (1'b1), .B_DOUT (model_b), .B_BM (b_bm),
      .B_BIST_CLK (clk), .B_BIST_EN (b_bist_en), .B_BIST_MEN (b_bist_men), .B_BIST_WEN (b_bist_wen),
      .B_BIST_REN (b_bist_ren), .B_BIST_ADDR (b_bist_addr), .B_BIST_DIN (b_bist_din), .B_BIST_BM (b_bist_bm)
    );
  end

  SRAM_2P_behavioral_bm_bist #(.P_DATA_WIDTH(32), .P_ADDR_WIDTH(8)) u_kit (
    .A_CLK (clk), .A_MEN (a_men), .A_WEN (a_wen), .A_REN (a_ren), .A_ADDR (a_addr), .A_DIN (a_din),
    .A_DLY (1'b1), .A_DOUT (kit_a), .A_BM (a_bm),
    .A_BIST_CLK (clk), .A_BIST_EN (a_bist_en), .A_BIST_MEN (a_bist_men), .A_BIST_WEN (a_bist_wen),
    .A_BIST_REN (a_bist_ren), .A_BIST_ADDR (a_bist_addr), .A_BIST_DIN (a_bist_din), .A_BIST_BM (a_bist_bm),
    .B_CLK (clk), .B_MEN (b_men), .B_WEN (b_wen), .B_REN (b_ren), .B_ADDR (b_addr), .B_DIN (b_din),
    .B_DLY (1'b1), .B_DOUT (kit_b), .B_BM (b_bm),
    .B_BIST_CLK (clk), .B_BIST_EN (b_bist_en), .B_BIST_MEN (b_bist_men), .B_BIST_WEN (b_bist_wen),
    .B_BIST_REN (b_bist_ren), .B_BIST_ADDR (b_bist_addr), .B_BIST_DIN (b_bist_din), .B_BIST_BM (b_bist_bm)
  );

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Addresses from a few rows, so that reads meet recent writes; masks of all
  // ones, all zeros or random
  function automatic logic [7:0] random_address();
    logic [31:0] pick;
    pick = random_word();
    return pick[3] ? {5'd0, pick[2:0]} : pick[15:8];
  endfunction

  function automatic logic [31:0] random_mask();
    logic [31:0] pick;
    pick = random_word();
    case (pick[1:0])
      2'd0: return '0;
      2'd1: return random_word();
      default: return '1;
    endcase
  endfunction

  task automatic drive();
    logic [31:0] pick;
    pick = random_word();
    // BIST_EN changes seldom, as in the design
    if (pick[9:4] == 0)
      a_bist_en = !a_bist_en;
    if (pick[15:10] == 0)
      b_bist_en = !b_bist_en;
    pick = random_word();
    {a_men, a_wen, a_ren, a_bist_men, a_bist_wen, a_bist_ren} = pick[5:0];
    {b_men, b_wen, b_ren, b_bist_men, b_bist_wen, b_bist_ren} = pick[11:6];
    a_addr = random_address();
    a_bist_addr = random_address();
    b_addr = random_address();
    b_bist_addr = random_address();
    a_din = random_word();
    a_bist_din = random_word();
    b_din = random_word();
    b_bist_din = random_word();
    a_bm = random_mask();
    a_bist_bm = random_mask();
    b_bm = random_mask();
    b_bist_bm = random_mask();
    // Two writes of one word in one edge have no defined order in either model
    if ((a_bist_en ? a_bist_men && a_bist_wen : a_men && a_wen) &&
        (b_bist_en ? b_bist_men && b_bist_wen : b_men && b_wen) &&
        (a_bist_en ? a_bist_addr : a_addr) == (b_bist_en ? b_bist_addr : b_addr)) begin
      b_wen = 1'b0;
      b_bist_wen = 1'b0;
    end
  endtask

  initial begin
    random_state = 32'h5EED_0A11;
    errors = 0;
    reads = 0;
    clk = 1'b0;
    a_bist_en = 1'b0;
    b_bist_en = 1'b0;

    // Every word written once through each port, so that no read returns X
    for (int n = 0; n < 256; n++) begin
      {a_men, a_wen, a_ren, a_bist_men, a_bist_wen, a_bist_ren} = 6'b110000;
      {b_men, b_wen, b_ren, b_bist_men, b_bist_wen, b_bist_ren} = 6'b000000;
      a_addr = 8'(n);
      a_din = random_word();
      a_bm = '1;
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    {a_men, a_wen} = 2'b00;
    {a_men, a_ren, b_men, b_ren} = 4'b1111;
    a_addr = 8'd0;
    b_addr = 8'd1;
    #5 clk = 1'b1;
    #5 clk = 1'b0;

    for (int n = 0; n < CYCLES; n++) begin
      drive();
      #5 clk = 1'b1;
      #2;
      if (model_a !== kit_a || model_b !== kit_b) begin
        errors++;
        if (errors <= 10)
          $display("BENCH ERROR at cycle %0d: DOUT A %08h B %08h, kit A %08h B %08h", n, model_a, model_b, kit_a,
                   kit_b);
      end
      if (a_bist_en ? a_bist_men && a_bist_ren : a_men && a_ren)
        reads++;
      #3 clk = 1'b0;
    end
    $display("sram model: %0d cycles, %0d port A reads, %0d errors", CYCLES, reads, errors);
    if (errors == 0 && reads > CYCLES / 8)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
