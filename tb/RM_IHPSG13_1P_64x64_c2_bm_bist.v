// Coefficient SRAM bench model

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM
);

    input         A_CLK;
    input         A_MEN;
    input         A_WEN;
    input         A_REN;
    input  [5:0]  A_ADDR;
    input  [63:0] A_DIN;
    input         A_DLY;
    output [63:0] A_DOUT;
    input  [63:0] A_BM;
    input         A_BIST_CLK;
    input         A_BIST_EN;
    input         A_BIST_MEN;
    input         A_BIST_WEN;
    input         A_BIST_REN;
    input  [5:0]  A_BIST_ADDR;
    input  [63:0] A_BIST_DIN;
    input  [63:0] A_BIST_BM;

    // The design holds the BIST port inactive, so only the function port is
    // modelled. Contents start undefined and survive a reset of the design.
    reg  [63:0] words [0:63];
    reg  [63:0] read_word;
    wire [63:0] masked_word = (A_DIN & A_BM) | (words[A_ADDR] & ~A_BM);

    assign A_DOUT = read_word;

    // write under the bit mask, read, or hold the output
    always @(posedge A_CLK) begin
        if (A_MEN && A_WEN) begin
            words[A_ADDR] <= masked_word;
            if (A_REN) read_word <= masked_word;
        end else if (A_MEN && A_REN) begin
            read_word <= words[A_ADDR];
        end
    end

    // The controls may change only in the time step of a rising clock edge,
    // before or after the edge in delta order. A change at any other time is
    // held as pending and judged at the next rising edge, because an edge in
    // the same time step may still follow it.
    wire [8:0] controls = {A_MEN, A_WEN, A_REN, A_ADDR};
    reg  [8:0] controls_seen;
    reg  [8:0] moved;
    reg        clocked;
    reg        pending;
    realtime   last_rise;
    realtime   moved_at;
    integer    violations;
    string     instance_name;

    initial begin
        clocked = 1'b0;
        pending = 1'b0;
        moved = 9'd0;
        violations = 0;
        last_rise = 0.0;
        moved_at = 0.0;
        instance_name = $sformatf("%m");
    end

    always @(posedge A_CLK) begin
        if (pending && moved_at != $realtime) report_move();
        pending = 1'b0;
        moved = 9'd0;
        clocked = 1'b1;
        last_rise = $realtime;
        controls_seen = controls;
    end

    always @(controls) begin
        if (clocked && $realtime != last_rise) begin
            if (!pending) begin
                pending = 1'b1;
                moved_at = $realtime;
            end
            moved = moved | (controls ^ controls_seen);
        end
        controls_seen = controls;
    end

    task report_move;
        string names;
        begin
            names = "";
            if (moved[8]) names = {names, " A_MEN"};
            if (moved[7]) names = {names, " A_WEN"};
            if (moved[6]) names = {names, " A_REN"};
            if (|moved[5:0]) names = {names, " A_ADDR"};
            violations = violations + 1;
            if (violations <= 10)
                $display("ERROR [%0.3f ns] coefficient SRAM %s: control change off the clock edge at %0.3f ns (%s ), last rising edge at %0.3f ns",
                         $realtime, instance_name, moved_at, names, last_rise);
        end
    endtask

    // A bench that ends with changes off the edge fails, whatever it printed before.
    final begin
        if (violations > 0) begin
            $display("ERROR coefficient SRAM %m: %0d control changes off the clock edge", violations);
            $display("BENCH FAIL");
        end
    end

endmodule
