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
        (INTERCONNECT wr_data_q/Q fifo.storage.0.0\$RAMW_SLICE/A1 (400:450:500) (400:450:500))
        (INTERCONNECT wr_data_q/Q segment.storage.0.0/DIA0 (1000:1100:1200) (1000:1100:1200))
        (INTERCONNECT wr_addr_q/Q fifo.storage.0.0\$RAMW_SLICE/A0 (300:350:400) (300:350:400))
        (INTERCONNECT wr_addr_q/Q segment.storage.0.0/ADA5 (900:950:1000) (900:950:1000))
        (INTERCONNECT wr_enable_q/Q fifo.storage.0.0\$DPRAM_COMB1/WRE (600:700:800) (600:700:800))
        (INTERCONNECT fifo.storage.0.0\$RAMW_SLICE/WDO1 fifo.storage.0.0\$DPRAM_COMB1/WD (48:58:68) (48:58:68))
        (INTERCONNECT fifo.storage.0.0\$RAMW_SLICE/WADO3 fifo.storage.0.0\$DPRAM_COMB1/WAD3 (48:58:68) (48:58:68))
        (INTERCONNECT rd_addr_q/Q fifo.storage.0.0\$DPRAM_COMB1/A (2000:2200:2400) (2000:2200:2400))
        (INTERCONNECT rd_addr_q/Q rd_decode/B (200:250:300) (200:250:300))
        (INTERCONNECT rd_addr_q/Q segment.storage.0.0/ADB5 (700:750:800) (700:750:800))
        (INTERCONNECT fifo.storage.0.0\$DPRAM_COMB1/F rd_decode/A (300:350:400) (300:350:400))
        (INTERCONNECT rd_decode/F rd_data_q/DI (7000:7500:8000) (7000:7500:8000))
        (INTERCONNECT segment.storage.0.0/DOB0 drain_q/M (1500:1600:1700) (1500:1600:1700))
        (INTERCONNECT \$glbnet\$clk_a/CLKO wr_data_q/CLK (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE wr_data_q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE wr_addr_q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE wr_enable_q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE rd_addr_q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_RAMW")
    (INSTANCE fifo.storage.0.0\$RAMW_SLICE)
    (DELAY
      (ABSOLUTE
        (IOPATH A1 WDO1 (0:0:0) (0:0:0))
        (IOPATH A0 WADO3 (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE fifo.storage.0.0\$DPRAM_COMB1)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge WRE) (posedge WCK) (183:224:266) (0:0:0))
      (SETUPHOLD (negedge WRE) (posedge WCK) (183:224:266) (0:0:0))
      (SETUPHOLD (posedge WD) (posedge WCK) (0:0:0) (169:196:224))
      (SETUPHOLD (posedge WAD3) (posedge WCK) (0:0:0) (229:252:275))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE rd_decode)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE rd_data_q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "DP16KD")
    (INSTANCE segment.storage.0.0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKB DOB0 (4246:4254:4263) (4246:4254:4263))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DIA0) (posedge CLKA) (179:179:179) (30:30:30))
      (SETUPHOLD (posedge ADA5) (posedge CLKA) (63:63:63) (0:0:0))
      (SETUPHOLD (posedge ADB5) (posedge CLKB) (63:63:63) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE drain_q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
)
