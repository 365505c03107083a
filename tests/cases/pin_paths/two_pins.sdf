(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "javelina_top")
  (VENDOR "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT qspi_sck\$tr_io/O \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO qspi_io\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.shift_in_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.qspi_io_oe_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.qspi_io_out_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT qspi_io\[0\]\$tr_io/O qspi_io\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT qspi_io\[0\]\$tr_io\$IOL/INFF u_qspi.shift_in_TRELLIS_FF_Q/M (600:700:800) (600:700:800))
        (INTERCONNECT qspi_io\[0\]\$tr_io\$IOL/IOLDO qspi_io\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_qspi.qspi_io_oe_TRELLIS_FF_Q/Q qspi_io\[0\]\$tr_io\$invert_T/A (2000:2500:3000) (2000:2500:3000))
        (INTERCONNECT qspi_io\[0\]\$tr_io\$invert_T/F qspi_io\[0\]\$tr_io/T (300:350:400) (300:350:400))
        (INTERCONNECT u_qspi.qspi_io_oe_TRELLIS_FF_Q/Q qspi_io\[1\]\$tr_io\$invert_T/A (1800:1900:2000) (1800:1900:2000))
        (INTERCONNECT qspi_io\[1\]\$tr_io\$invert_T/F qspi_io\[1\]\$tr_io/T (300:350:400) (300:350:400))
        (INTERCONNECT u_qspi.qspi_io_out_TRELLIS_FF_Q_1/Q qspi_io\[1\]\$tr_io/I (2500:2700:2900) (2500:2700:2900))
        (INTERCONNECT qspi_io\[1\]\$tr_io/O u_qspi.decode_LUT4_Z/B (3000:3200:3400) (3000:3200:3400))
        (INTERCONNECT qspi_io\[1\]\$tr_io/O u_qspi.shift_in_TRELLIS_FF_Q_1/M (3100:3300:3500) (3100:3300:3500))
        (INTERCONNECT u_qspi.decode_LUT4_Z/F u_qspi.shift_in_TRELLIS_FF_Q/DI (100:150:200) (100:150:200))
        (INTERCONNECT qspi_cs_n\$tr_io/O u_qspi.transaction_reset_LUT4_Z/C (3000:3100:3200) (3000:3100:3200))
        (INTERCONNECT qspi_cs_n\$tr_io/O u_reset.u_cs_n.stage_TRELLIS_FF_Q/M (2800:2900:3000) (2800:2900:3000))
        (INTERCONNECT u_qspi.transaction_reset_LUT4_Z/F u_qspi.shift_in_TRELLIS_FF_Q/LSR (300:400:500) (300:400:500))
        (INTERCONNECT u_qspi.transaction_reset_LUT4_Z/F u_qspi.qspi_io_oe_TRELLIS_FF_Q/LSR (250:300:350) (250:300:350))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_sck\$tr_io)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$qspi_sck\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_cs_n\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_io\[0\]\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_io\[1\]\$tr_io)
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE qspi_io\[0\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE qspi_io\[0\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (141:151:161) (141:151:161))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE qspi_io\[1\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (141:151:161) (141:151:161))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_qspi.decode_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (141:151:161) (141:151:161))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_qspi.transaction_reset_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH C F (141:151:161) (141:151:161))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.shift_in_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (232:232:232))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (232:232:232))
      (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.shift_in_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (232:232:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.qspi_io_oe_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (negedge CLK) (0:0:0) (232:232:232))
      (SETUPHOLD (posedge LSR) (negedge CLK) (287:287:287) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.qspi_io_out_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_reset.u_cs_n.stage_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (232:232:232))
    )
  )
)
