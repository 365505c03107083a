// ============================================================================
// clocks.sv   PLL R and PLL C from the 10 MHz reference
// ============================================================================

module clocks #(
    parameter int COMB_MHZ = 90
) (
    input  logic ref_10m,
    output logic clk_dsp,
    output logic clk_sram,
    output logic clk_link_edge,
    output logic clk_comb,
    output logic lock_r,
    output logic lock_c
);

    // ------------------------------------------------------------------------
    // PLL R   VCO 800 MHz
    // ------------------------------------------------------------------------
    // CPHASE is counted in VCO cycles of 1.25 ns and DIV - 1 is zero phase.
    // CLKOS2 lags CLKOP by two VCO cycles (2.5 ns) for the SRAM read capture.
    (* FREQUENCY_PIN_CLKI   = "10" *)
    (* FREQUENCY_PIN_CLKOP  = "100" *)
    (* FREQUENCY_PIN_CLKOS  = "200" *)
    (* FREQUENCY_PIN_CLKOS2 = "100" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (10),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (8),
        .CLKOP_CPHASE     (7),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (4),
        .CLKOS_CPHASE     (3),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (8),
        .CLKOS2_CPHASE    (9),
        .CLKOS2_FPHASE    (0)
    ) u_pll_r (
        .CLKI         (ref_10m),
        .CLKFB        (clk_dsp),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_dsp),
        .CLKOS        (clk_link_edge),
        .CLKOS2       (clk_sram),
        .CLKOS3       (),
        .LOCK         (lock_r),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // ------------------------------------------------------------------------
    // PLL C   VCO 720 MHz
    // ------------------------------------------------------------------------
    // The grade-7 image divides by 9 for 80 MHz, the grade-8 image by 8.
    if (COMB_MHZ != 90 && COMB_MHZ != 80) begin : g_comb_mhz
        $fatal(1, "clocks: PLL C makes a COMB_MHZ of 90 or 80 only");
    end

    localparam int COMB_FEEDBACK = COMB_MHZ == 80 ? 8 : 9;
    localparam int COMB_DIVIDER  = COMB_MHZ == 80 ? 9 : 8;
    localparam int COMB_PHASE    = COMB_DIVIDER - 1;

    // Only synthesis reads the frequency attribute. Icarus cannot give a
    // string parameter a chosen value, so simulation leaves it empty.
`ifdef SYNTHESIS
    localparam string COMB_PIN_MHZ = COMB_MHZ == 80 ? "80" : "90";
`else
    localparam string COMB_PIN_MHZ = "";
`endif

    (* FREQUENCY_PIN_CLKI  = "10" *)
    (* FREQUENCY_PIN_CLKOP = COMB_PIN_MHZ *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (COMB_FEEDBACK),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (COMB_DIVIDER),
        .CLKOP_CPHASE     (COMB_PHASE),
        .CLKOP_FPHASE     (0)
    ) u_pll_c (
        .CLKI         (ref_10m),
        .CLKFB        (clk_comb),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_comb),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (lock_c),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

endmodule
