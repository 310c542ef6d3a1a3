// Simulation models of the kit's integrated clock gates in every drive and threshold that the layout may use,
// for the project's own netlist runs. The kit's Liberty gives these cells no function. ICGx1_ASAP7_75t_R has
// its own model beside the testbench.

`define ROU_ICG_MODEL(name) \
module name ( \
    output wire GCLK, \
    input  wire ENA, \
    input  wire SE, \
    input  wire CLK \
); \
    reg enable_latch; \
    always @(*) begin \
        if (!CLK) begin \
            enable_latch = ENA | SE; \
        end \
    end \
    assign GCLK = CLK & enable_latch; \
endmodule

`ROU_ICG_MODEL(ICGx2_ASAP7_75t_R)
`ROU_ICG_MODEL(ICGx3_ASAP7_75t_R)
`ROU_ICG_MODEL(ICGx4_ASAP7_75t_R)
`ROU_ICG_MODEL(ICGx5_ASAP7_75t_R)
`ROU_ICG_MODEL(ICGx1_ASAP7_75t_L)
`ROU_ICG_MODEL(ICGx2_ASAP7_75t_L)
`ROU_ICG_MODEL(ICGx3_ASAP7_75t_L)
`ROU_ICG_MODEL(ICGx4_ASAP7_75t_L)
`ROU_ICG_MODEL(ICGx5_ASAP7_75t_L)
`ROU_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`ROU_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`ROU_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`ROU_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`ROU_ICG_MODEL(ICGx5_ASAP7_75t_SL)

`undef ROU_ICG_MODEL
