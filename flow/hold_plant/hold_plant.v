// Planted hold test
module hold_plant #(
    parameter LATE_CLOCK = 1,
    parameter MIRROR     = 0
) (
    input  wire clk,
    output wire parity
);

    // Delay one clock through four fabric LUTs. LATE_CLOCK 1 delays the capture
    // clock, 2 also keeps it off the global network, and 3 delays the launch
    // clock instead, which gives hold more room rather than less.
    wire late_clk;
    wire launch_clk  = (LATE_CLOCK == 3) ? late_clk : clk;
    wire capture_clk = (LATE_CLOCK == 1 || LATE_CLOCK == 2) ? late_clk : clk;

    generate
        if (LATE_CLOCK != 0) begin : g_late
            wire [2:0] chain;
            (* keep *) LUT4 #(.INIT(16'hAAAA)) u_buf0 (.A(clk),      .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[0]));
            (* keep *) LUT4 #(.INIT(16'hAAAA)) u_buf1 (.A(chain[0]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[1]));
            (* keep *) LUT4 #(.INIT(16'hAAAA)) u_buf2 (.A(chain[1]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[2]));
            if (LATE_CLOCK == 2) begin : g_fabric
                (* noglobal *) wire fabric_clk;
                (* keep *) LUT4 #(.INIT(16'hAAAA)) u_buf3 (.A(chain[2]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(fabric_clk));
                assign late_clk = fabric_clk;
            end else begin : g_global
                (* keep *) LUT4 #(.INIT(16'hAAAA)) u_buf3 (.A(chain[2]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late_clk));
            end
        end else begin : g_none
            assign late_clk = clk;
        end
    endgenerate

    // Count on the launch clock
    reg [7:0] launch = 8'd0;
    always @(posedge launch_clk)
        launch <= launch + 8'd1;

    // Capture each count bit in the flop straight after it
    reg [7:0] capture = 8'd0;
    always @(posedge capture_clk)
        capture <= launch;

    // With MIRROR, a third row copies the second, so that every second-row register
    // feeds registers alone and the hold repair may move it
    generate
        if (MIRROR != 0) begin : g_mirror
            reg [7:0] mirror = 8'd0;
            always @(posedge capture_clk)
                mirror <= capture;
            assign parity = ^mirror;
        end else begin : g_parity
            assign parity = ^capture;
        end
    endgenerate

endmodule
