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
        (INTERCONNECT \$gbuf\$clk_dsp/CLKO u_a.launch_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dsp/CLKO u_b.capture_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_dsp/CLKO u_b.near_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_a.launch_TRELLIS_FF_Q/Q u_a.decode_LUT4_Z/A (3000:3000:3000) (3000:3000:3000))
        (INTERCONNECT u_a.decode_LUT4_Z/F u_b.capture_TRELLIS_FF_Q/DI (6500:6500:6500) (6500:6500:6500))
        (INTERCONNECT u_a.launch_TRELLIS_FF_Q/Q u_b.near_TRELLIS_FF_Q/DI (1000:1000:1000) (1000:1000:1000))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_a.launch_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (400:400:400) (400:400:400))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_a.decode_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (300:300:300) (300:300:300))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_b.capture_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (200:200:200) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_b.near_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (200:200:200) (0:0:0))
    )
  )
)
