(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \$gbuf\$clk_dsp/CLKO u_eq.product_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dsp/CLKO u_eq.part_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dsp/CLKO u_fb.line_ram/CLKB (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dsp/CLKO u_fb.frame_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dsp/CLKO u_io.out_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dsp/CLKO u_io.back_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_eq.product_TRELLIS_FF_Q/Q u_eq.sum_LUT4_Z/C (3192:3556:3921) (3192:3556:3921))
        (INTERCONNECT u_eq.sum_LUT4_Z/F u_eq.sum_LUT4_Z_1/D (1326:1503:1681) (1326:1503:1681))
        (INTERCONNECT u_eq.sum_LUT4_Z_1/F u_eq.sum_CCU2C/B1 (1368:1555:1743) (1368:1555:1743))
        (INTERCONNECT u_eq.sum_CCU2C/S1 u_eq.part_TRELLIS_FF_Q/M (672:765:859) (672:765:859))
        (INTERCONNECT u_eq.product_TRELLIS_FF_Q/Q u_fb.line_ram/DIB0 (7000:8170:9340) (7000:8170:9340))
        (INTERCONNECT u_eq.product_TRELLIS_FF_Q/Q u_fb.frame_TRELLIS_FF_Q/LSR (7000:8020:9040) (7000:8020:9040))
        (INTERCONNECT u_io.out_TRELLIS_FF_Q/Q u_io.back_TRELLIS_FF_Q/DI (3800:4200:4600) (3800:4200:4600))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_eq.product_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_eq.sum_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH C F (176:192:208) (176:192:208))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_eq.sum_LUT4_Z_1)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_eq.sum_CCU2C)
    (DELAY
      (ABSOLUTE
        (IOPATH B1 S1 (523:639:876) (523:639:876))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_eq.part_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
  )
  (CELL
    (CELLTYPE "DP16KD")
    (INSTANCE u_fb.line_ram)
    (TIMINGCHECK
      (SETUPHOLD (posedge DIB0) (posedge CLKB) (132:132:132) (228:228:228))
      (SETUPHOLD (negedge DIB0) (posedge CLKB) (132:132:132) (228:228:228))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_fb.frame_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (229:292:356) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (229:292:356) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_io.out_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (negedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (negedge CLK) (0:0:0) (240:254:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_io.back_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
  )
)
