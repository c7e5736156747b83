module timer_write_equivalence (
    input wire        clk,
    input wire        rst,
    input wire        scan_en,
    input wire [14:0] cfg_timeout,
    input wire [15:0] cfg_tick_div,
    input wire        arm_valid,
    input wire [9:0]  arm_qp,
    input wire        fire_ready
);

    wire       design_fire_valid;
    wire [9:0] design_fire_qp;
    wire       design_init_done;
    wire       mutant_fire_valid;
    wire [9:0] mutant_fire_qp;
    wire       mutant_init_done;

    // u_mutant gets the mutation in the proof script, after elaboration
    timer_scan u_design (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .cfg_timeout(cfg_timeout),
        .cfg_tick_div(cfg_tick_div),
        .arm_valid(arm_valid),
        .arm_qp(arm_qp),
        .fire_valid(design_fire_valid),
        .fire_qp(design_fire_qp),
        .fire_ready(fire_ready),
        .timer_init_done(design_init_done)
    );

    timer_scan u_mutant (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .cfg_timeout(cfg_timeout),
        .cfg_tick_div(cfg_tick_div),
        .arm_valid(arm_valid),
        .arm_qp(arm_qp),
        .fire_valid(mutant_fire_valid),
        .fire_qp(mutant_fire_qp),
        .fire_ready(fire_ready),
        .timer_init_done(mutant_init_done)
    );

    // tracked row, free at start and then held
    reg [5:0] tracked_address;

    always @(posedge clk) begin
        tracked_address <= tracked_address;
    end

    // history since the last reset
    reg reset_seen = 1'b0;
    reg visited;

    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
            visited <= 1'b0;
        end else if (u_design.visit) begin
            visited <= 1'b1;
        end
    end

    // reads of other rows return the same word to both copies
    wire other_read = u_design.memory_read & u_mutant.memory_read & (u_design.memory_address == u_mutant.memory_address)
                    & (u_design.memory_address != tracked_address);

    always @* begin
        if (other_read)
            assume (u_design.u_deadline.u_macro.other_row == u_mutant.u_deadline.u_macro.other_row);
    end

    // state of both copies
    wire [255:0] design_row = u_design.u_deadline.u_macro.tracked_row;
    wire [255:0] mutant_row = u_mutant.u_deadline.u_macro.tracked_row;
    wire         init_done = u_design.timer_init_done;
    wire         read_in_flight = (u_design.read_pending | u_design.row_full) & (u_design.read_row == tracked_address);
    wire         write_in_flight = u_design.write_pending & (u_design.visit_row == tracked_address);

    wire [158:0] design_control = {u_design.timer_init_done, u_design.scan_row, u_design.scan_select, u_design.read_pending,
                                   u_design.row_full, u_design.divider, u_design.tick, u_design.now, u_design.armed_deadline,
                                   u_design.fire_mask, u_design.mask_empty, u_design.fire_valid, u_design.fire_qp,
                                   u_design.arm_request, u_design.arm_request_qp};
    wire [158:0] mutant_control = {u_mutant.timer_init_done, u_mutant.scan_row, u_mutant.scan_select, u_mutant.read_pending,
                                   u_mutant.row_full, u_mutant.divider, u_mutant.tick, u_mutant.now, u_mutant.armed_deadline,
                                   u_mutant.fire_mask, u_mutant.mask_empty, u_mutant.fire_valid, u_mutant.fire_qp,
                                   u_mutant.arm_request, u_mutant.arm_request_qp};

    always @* begin
        if (reset_seen) begin
            assert ({design_fire_valid, design_fire_qp, design_init_done} == {mutant_fire_valid, mutant_fire_qp, mutant_init_done});

            // the claim, the tracked row alike in both copies whenever it is read
            if (init_done & u_design.memory_read & (u_design.scan_row == tracked_address))
                assert (design_row == mutant_row);

            // control alike
            assert (design_control == mutant_control);
            assert (u_design.row_write == u_mutant.row_write);
            if (u_design.read_pending | u_design.row_full)
                assert ({u_design.read_row, u_design.arm_snapshot, u_design.read_now, u_design.read_deadline}
                        == {u_mutant.read_row, u_mutant.arm_snapshot, u_mutant.read_now, u_mutant.read_deadline});
            if (u_design.row_full)
                assert (u_design.row_read == u_mutant.row_read);
            if (u_design.read_pending)
                assert (u_design.memory_data == u_mutant.memory_data);
            if (visited)
                assert (u_design.visit_row == u_mutant.visit_row);
            else
                assert ((u_design.row_write == 256'd0) & (u_design.fire_mask == 16'd0));
            assert (u_design.mask_empty == (u_design.fire_mask == 16'd0));

            // scan order
            if (~init_done)
                assert (~u_design.read_pending & ~u_design.row_full & ~u_design.write_pending & ~visited);
            assert (~(u_design.row_full & u_design.read_pending));
            assert (~u_design.write_pending | (u_design.read_pending & visited & init_done));
            if (init_done & (u_design.read_pending | u_design.row_full))
                assert (u_design.scan_row == u_design.read_row + 6'd1);
            if (init_done & visited)
                assert ((u_design.read_pending | u_design.row_full) & (u_design.visit_row == u_design.scan_row - 6'd2));

            // tracked row
            if (~init_done & (tracked_address < u_design.scan_row))
                assert ((design_row == 256'd0) & (mutant_row == 256'd0));
            if (init_done & ~read_in_flight & ~write_in_flight)
                assert (design_row == mutant_row);
            if (init_done & visited & ~u_design.write_pending & (u_design.visit_row == tracked_address))
                assert (design_row == u_design.row_write);
            if (init_done & ~visited & ~read_in_flight)
                assert (design_row == 256'd0);
        end
    end

`ifdef WRITE_PINS_ALIKE
    // must fail, the mutant writes when the design does not
    always @* begin
        if (reset_seen & init_done)
            assert (u_design.memory_write == u_mutant.memory_write);
    end
`endif

`ifdef ROWS_ALIKE
    // must fail for mutant 104, which overwrites the row being read until its write-back
    always @* begin
        if (reset_seen & init_done)
            assert (design_row == mutant_row);
    end
`endif

    genvar row;
    generate
        for (row = 0; row < 64; row = row + 1) begin : g_arm_row
            always @* begin
                if (reset_seen)
                    assert (u_design.g_arm_row[row].armed == u_mutant.g_arm_row[row].armed);
            end
        end
    endgenerate

endmodule
