(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT clock_buffer/CLKO launch/CLK (0:0:0) (0:0:0))
        (INTERCONNECT clock_buffer/CLKO capture/CLK (0:0:0) (0:0:0))
        (INTERCONNECT clock_buffer/CLKO carry_end/CLK (0:0:0) (0:0:0))
        (INTERCONNECT launch/Q lut/A (100:200:300) (100:200:300))
        (INTERCONNECT lut/F capture/DI (100:200:400) (100:200:400))
        (INTERCONNECT launch/Q add\$CCU2_COMB0/A (100:150:200) (100:150:200))
        (INTERCONNECT add\$CCU2_COMB0/FCO add\$CCU2_COMB1/FCI (0:0:0) (0:0:0))
        (INTERCONNECT add\$CCU2_COMB1/FCO top\$CCU2_COMB0/FCI (0:0:0) (0:0:0))
        (INTERCONNECT top\$CCU2_COMB0/FCO top\$CCU2_COMB1/FCI (0:0:0) (0:0:0))
        (INTERCONNECT top\$CCU2_COMB1/F carry_end/DI (100:100:100) (100:100:100))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE launch)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:400) (329:362:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE capture)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:400) (329:362:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE carry_end)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:400) (329:362:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE lut)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE add\$CCU2_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH A FCO (144:249:355) (144:249:355))
        (IOPATH FCI FCO (50:53:56) (50:53:56))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE add\$CCU2_COMB1)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI FCO (50:53:56) (50:53:56))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE top\$CCU2_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI FCO (50:53:56) (50:53:56))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE top\$CCU2_COMB1)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI F (179:253:328) (179:253:328))
      )
    )
  )
)
