# Upsets in the two-phase spacing watch, 2026-12-25

6f7f4da adds to the port B FIFO a second Gray copy of the write pointer,
taken on the falling adc_b_clk edge, its synchronizer into dp_clk, and a
fifth bit in the watch copies' learnt value. The capture scope of the
netlist campaign was run on the sources of b04949a with the new
`capture_fifo.sv` of 6f7f4da, before that commit:

```
python3 tests/faults/campaign.py --scope capture_fifo --jobs 2 --build-jobs 2 --keep
capture_fifo: sources at commit b04949a, changed files ['rtl/capture/capture_fifo.sv'], hash 79cfe1e7a5923150
capture_fifo: 1521 flops, 19 memories in the netlist, 100 upset targets
capture_fifo: clean run: valid_words 580
capture_fifo: the RTL under the same testbench gives the same outputs (trace hash equal)
capture_fifo: 600 runs, verdicts {'masked': 600}, 112 s
capture_fifo: repair: 600 runs had every flop equal to the clean netlist again, checked every 100 to 200 ns; latency median 100 ns, max 100 ns
```

The netlist has 15 flops more than that of c90f462 (1,506). The scope's
pattern takes the pointer copies and the watch and reader copies as
before; the new Gray register and its synchronizer are single flops,
rewritten every clock, and are not among its targets.

As on c90f462, the capture bench gives the capture its alignment directly
and never trains, so the spacing watch never learns and is upset only
while idle. By reasoning, an upset in the new Gray register lasts until the
next adc_b_clk edge and is sampled by one dp_clk edge, and an upset in a
synchronizer flop lasts one dp_clk clock, so the seen sum is wrong for one
clock. The slip needs the current value outside and one of the three
before, so such an upset cannot latch it. No run upset these flops while
the watch was armed.
