// ============================================================================
// clocks.sv   PLL R and PLL C from the 10 MHz reference
// ============================================================================

module clocks (
    input  logic ref_10m,
    output logic clk_dsp,
    output logic clk_sram,
    output logic clk_link_edge,
    output logic clk_comb,
`ifdef HALF_RATE
    output logic clk_half,
`endif
    output logic lock_r,
    output logic lock_c
);

    // ------------------------------------------------------------------------
    // PLL R   VCO 800 MHz
    // ------------------------------------------------------------------------
    // CPHASE is counted in VCO cycles of 1.25 ns and DIV - 1 is zero phase.
    // CLKOS2 lags CLKOP by two VCO cycles (2.5 ns) for the SRAM read capture.
    // CLKOS3 is used only by the half-rate build, whose distributor takes its
    // phase to CLKOP after every reset.
    (* FREQUENCY_PIN_CLKI   = "10" *)
    (* FREQUENCY_PIN_CLKOP  = "100" *)
    (* FREQUENCY_PIN_CLKOS  = "200" *)
    (* FREQUENCY_PIN_CLKOS2 = "100" *)
`ifdef HALF_RATE
    (* FREQUENCY_PIN_CLKOS3 = "50" *)
`endif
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
`ifdef HALF_RATE
        .CLKOS3_ENABLE    ("ENABLED"),
        .CLKOS3_DIV       (16),
        .CLKOS3_CPHASE    (15),
        .CLKOS3_FPHASE    (0),
`endif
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
`ifdef HALF_RATE
        .CLKOS3       (clk_half),
`else
        .CLKOS3       (),
`endif
        .LOCK         (lock_r),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // ------------------------------------------------------------------------
    // PLL C   VCO 720 MHz
    // ------------------------------------------------------------------------
    (* FREQUENCY_PIN_CLKI  = "10" *)
    (* FREQUENCY_PIN_CLKOP = "90" *)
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
        .CLKFB_DIV        (9),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (8),
        .CLKOP_CPHASE     (7),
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
