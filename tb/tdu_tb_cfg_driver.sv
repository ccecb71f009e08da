module tdu_tb_cfg_driver (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    output logic        cfg_req,
    output logic        cfg_we,
    output logic [9:0]  cfg_addr,
    output logic [31:0] cfg_wdata,
    input  logic        cfg_ack,
    input  logic [31:0] cfg_rdata,
    input  logic        cfg_err
);

    bit          armed;
    int          errors;
    int          accesses;
    int          timeout_cycles;
    int          reset_edges;
    int          max_wait;

    logic        last_req;
    logic        last_ack;
    logic [31:0] last_rdata;
    logic        last_err;

    initial begin
        cfg_req = 1'b0;
        cfg_we = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
        armed = 1'b0;
        errors = 0;
        accesses = 0;
        timeout_cycles = 500;
        reset_edges = 0;
        max_wait = 0;
        last_req = 1'b0;
        last_ack = 1'b0;
        last_rdata = '0;
        last_err = 1'b0;
    end

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t register port: %s", $time, message);
    endfunction

    // FOUR-PHASE ACCESS
    // Inputs change a little after the edge, as in the trace source, so that a
    // gate-level model never samples them within the edge's own time step.
    localparam realtime DRIVE_SKEW = 0.1ns;

    // Raises cfg_req on the next cfg_clk edge, so a call made just after a reset release
    // places the request in the first cycle after it.
    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output logic err, output bit timed_out);
        int wait_cycles;
        @(posedge cfg_clk);
        #DRIVE_SKEW;
        cfg_req <= 1'b1;
        cfg_we <= write;
        cfg_addr <= address[11:2];
        cfg_wdata <= data;
        accesses++;
        wait_cycles = 0;
        timed_out = 1'b0;
        do begin
            @(posedge cfg_clk);
            wait_cycles++;
        end while (!cfg_ack && wait_cycles < timeout_cycles);
        if (wait_cycles > max_wait)
            max_wait = wait_cycles;
        if (!cfg_ack) begin
            timed_out = 1'b1;
            rdata = '0;
            err = 1'b0;
            #DRIVE_SKEW;
            cfg_req <= 1'b0;
            return;
        end
        rdata = cfg_rdata;
        err = cfg_err;
        #DRIVE_SKEW;
        cfg_req <= 1'b0;
        cfg_we <= 1'b0;
        wait_cycles = 0;
        do begin
            @(posedge cfg_clk);
            wait_cycles++;
        end while (cfg_ack && wait_cycles < timeout_cycles);
        if (cfg_ack) begin
            fail($sformatf("cfg_ack still high %0d cycles after cfg_req fell (address 0x%03h)", wait_cycles, address));
            timed_out = 1'b1;
        end
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        logic        err;
        bit          timed_out;
        access(1'b1, address, data, rdata, err, timed_out);
        if (timed_out)
            fail($sformatf("write 0x%03h not acknowledged", address));
        else if (err)
            fail($sformatf("write 0x%03h answered with cfg_err", address));
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data);
        logic err;
        bit   timed_out;
        access(1'b0, address, '0, data, err, timed_out);
        if (timed_out)
            fail($sformatf("read 0x%03h not acknowledged", address));
        else if (err)
            fail($sformatf("read 0x%03h answered with cfg_err", address));
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1,
                               input string name = "");
        logic [31:0] data;
        read(address, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address, data, value, mask));
    endtask

    // HANDSHAKE MONITOR
    always @(posedge cfg_clk) begin
        reset_edges = cfg_rst_n ? 0 : reset_edges + 1;
        if (armed && reset_edges == 0) begin
            if (cfg_ack && !last_ack && !last_req)
                fail("cfg_ack rose without cfg_req");
            if (!cfg_ack && last_ack && last_req)
                fail("cfg_ack fell while cfg_req was high");
            if (cfg_ack && last_ack && (cfg_rdata !== last_rdata || cfg_err !== last_err))
                fail($sformatf("cfg_rdata or cfg_err changed while cfg_ack was high: 0x%08h -> 0x%08h", last_rdata, cfg_rdata));
        end
        if (armed && reset_edges >= 3 && cfg_ack)
            fail("cfg_ack high during a cfg_clk reset");
        last_req = cfg_req;
        last_ack = cfg_ack;
        last_rdata = cfg_rdata;
        last_err = cfg_err;
    end

endmodule
