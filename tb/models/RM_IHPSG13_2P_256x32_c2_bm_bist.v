// Simulation model of the kit's 256x32 two-port SRAM with BIST pins, with an optional fault.
// Without a fault it behaves as the kit's functional model.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [7:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [7:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    // Both ports write the one array, each from its own clock
    /* verilator lint_off MULTIDRIVEN */
    reg [31:0] memory [0:255];
    /* verilator lint_on MULTIDRIVEN */
    reg [31:0] a_read;
    reg [31:0] b_read;

    // Fault selection, off by default:
    //   +sram_fault=MACROS,PORTS,KIND,WORD,BIT[,AGGRESSOR][:MACROS,PORTS,...]
    // Each group separated by a colon gives one fault to the macros of its MACROS, a hex mask in the
    // order of BIST_STATUS (FIFO 0 to 7, then output macros 0 and 1), and no macro may be named twice.
    // Each instance takes its own number from its instance path. With KIND sa0 or sa1, bit BIT of
    // word WORD (hex) reads as 0 or 1 through PORTS (a, b or ab), so a fault of one port stands for a
    // broken read path of that port. With wsa0 or wsa1 that bit is stored as 0 or 1 when the word is
    // written through PORTS, a broken write path. With cf0 or cf1 the fault is a coupling in the
    // array, with PORTS ab: every write to word AGGRESSOR (hex) forces bit BIT of word WORD to 0 or 1.
    reg        fault_port_a;
    reg        fault_port_b;
    reg        fault_write_a;
    reg        fault_write_b;
    reg        fault_coupling;
    reg        fault_value;
    reg [7:0]  fault_word;
    reg [4:0]  fault_bit;
    reg [7:0]  fault_aggressor;

    function automatic integer field_end(input string text, input integer start, input byte separator);
        integer position;
        position = start;
        while (position < text.len() && text.getc(position) != separator)
            position = position + 1;
        return position;
    endfunction

    // FIFO a's macro sits under g_fifo[a], output macro b under g_bank[b]
    function automatic integer macro_number(input string path);
        for (integer n = 0; n + 7 < path.len(); n = n + 1) begin
            if (path.substr(n, n + 6) == "g_fifo[" && path.getc(n + 7) >= "0" && path.getc(n + 7) <= "7")
                return integer'(path.getc(n + 7)) - integer'("0");
            if (path.substr(n, n + 6) == "g_bank[" && path.getc(n + 7) >= "0" && path.getc(n + 7) <= "1")
                return 8 + integer'(path.getc(n + 7)) - integer'("0");
        end
        return -1;
    endfunction

    initial begin : fault_setup
        string text;
        string group;
        string path;
        string fields [6];
        integer count;
        integer start;
        integer stop;
        integer group_start;
        integer group_stop;
        integer number;
        reg [31:0] macros;
        reg [31:0] named;
        reg read_kind;
        reg write_kind;
        fault_port_a = 1'b0;
        fault_port_b = 1'b0;
        fault_write_a = 1'b0;
        fault_write_b = 1'b0;
        fault_coupling = 1'b0;
        fault_value = 1'b0;
        fault_word = 8'd0;
        fault_bit = 5'd0;
        fault_aggressor = 8'd0;
        if ($value$plusargs("sram_fault=%s", text)) begin
            path = $sformatf("%m");
            path = path.substr(0, path.len() - 13);
            number = macro_number(path);
            if (number < 0)
                $error("%m: no macro number in the instance path for +sram_fault");
            named = 32'd0;
            group_start = 0;
            while (group_start <= text.len()) begin
                group_stop = field_end(text, group_start, ":");
                group = text.substr(group_start, group_stop - 1);
                group_start = group_stop + 1;
                count = 0;
                start = 0;
                while (start <= group.len() && count < 6) begin
                    stop = field_end(group, start, ",");
                    fields[count] = group.substr(start, stop - 1);
                    count = count + 1;
                    start = stop + 1;
                end
                if (count < 5 || start <= group.len())
                    $error("%m: +sram_fault group %s needs MACROS,PORTS,KIND,WORD,BIT[,AGGRESSOR]", group);
                macros = fields[0].atohex();
                if ((macros & named) != 0)
                    $error("%m: +sram_fault=%s names a macro in more than one group", text);
                named = named | macros;
                if (number >= 0 && macros[number]) begin
                    read_kind = fields[2] == "sa0" || fields[2] == "sa1";
                    write_kind = fields[2] == "wsa0" || fields[2] == "wsa1";
                    fault_coupling = fields[2] == "cf0" || fields[2] == "cf1";
                    fault_value = fields[2] == "sa1" || fields[2] == "wsa1" || fields[2] == "cf1";
                    fault_word = 8'(fields[3].atohex());
                    fault_bit = 5'(fields[4].atoi());
                    if (!(fields[1] == "a" || fields[1] == "b" || fields[1] == "ab") ||
                        !(read_kind || write_kind || fault_coupling))
                        $error("%m: +sram_fault group %s has an unknown port or kind", group);
                    fault_port_a = read_kind && fields[1] != "b";
                    fault_port_b = read_kind && fields[1] != "a";
                    fault_write_a = write_kind && fields[1] != "b";
                    fault_write_b = write_kind && fields[1] != "a";
                    if (fault_coupling) begin
                        if (count != 6 || fields[1] != "ab")
                            $error("%m: a coupling fault takes ports ab and an aggressor word");
                        else
                            fault_aggressor = 8'(fields[5].atohex());
                    end
                    $display("sram fault: macro %0d (%s) %s bit %0d of word %02h, %s", number, path, fields[2],
                             fault_bit, fault_word,
                             fault_coupling ? $sformatf("aggressor word %02h", fault_aggressor) : {"ports ", fields[1]});
                end
            end
        end
    end

    function automatic [31:0] apply_fault(input [7:0] address, input [31:0] word, input port_faulty);
        apply_fault = word;
        if (port_faulty && address == fault_word)
            apply_fault[fault_bit] = fault_value;
    endfunction

    // Port selection: each port takes its BIST pins while its BIST_EN is high
    wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        a_read_enable = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

    wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire        b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire        b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire        b_read_enable = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

    wire [31:0] a_merged = (memory[a_address] & ~a_mask) | (a_data & a_mask);
    wire [31:0] b_merged = (memory[b_address] & ~b_mask) | (b_data & b_mask);

    // Port A
    always @(posedge a_clock) begin
        if (a_enable && a_write) begin
            memory[a_address] <= apply_fault(a_address, a_merged, fault_write_a);
            if (fault_coupling && a_address == fault_aggressor)
                memory[fault_word][fault_bit] <= fault_value;
            if (a_read_enable)
                a_read <= apply_fault(a_address, apply_fault(a_address, a_merged, fault_write_a), fault_port_a);
        end else if (a_enable && a_read_enable) begin
            a_read <= apply_fault(a_address, memory[a_address], fault_port_a);
        end
    end

    // Port B
    always @(posedge b_clock) begin
        if (b_enable && b_write) begin
            memory[b_address] <= apply_fault(b_address, b_merged, fault_write_b);
            if (fault_coupling && b_address == fault_aggressor)
                memory[fault_word][fault_bit] <= fault_value;
            if (b_read_enable)
                b_read <= apply_fault(b_address, apply_fault(b_address, b_merged, fault_write_b), fault_port_b);
        end else if (b_enable && b_read_enable) begin
            b_read <= apply_fault(b_address, memory[b_address], fault_port_b);
        end
    end

    assign A_DOUT = a_read;
    assign B_DOUT = b_read;

endmodule
