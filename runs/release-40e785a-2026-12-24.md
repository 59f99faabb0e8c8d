# Release run of 40e785a, 2026-12-24 (unfinished)

`make -j6 release` ran from a clean clone of 40e785a with an empty HOME,
from 09:24, with seed 3 committed. The interpreter of that run had no
pytest, so the model and fault unit suites failed inside it; they passed
afterwards in the same build folder with `PYTHON=/usr/bin/python3`
(61681da makes the release stop at once in that case).

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dp_clk | 80 | 89.0 | 79.6 | 91.8 | 91.9 |
| adc_b_clk | 80 | 157.9 | 167.0 | 138.0 | 144.4 |
| sram_clk | 100 | 112.7 | 92.5 | 97.5 | 104.7 |
| eth_tx_clk | 125 | 137.1 | 127.5 | 164.9 | 150.9 |
| RGMII receive | 125 | 169.3 | 149.1 | 182.4 | 188.6 |
| ctrl_clk (osc_50m) | 50 | 51.4 | 63.7 | 58.2 | 60.5 |

No seed has a hold violation. Seeds 1 and 4 pass every check and pack
their bitstreams: 0 of 20,019 copy cells outside their regions, 9 clock
networks routed, 17 clock pairs with 3,014 crossing endpoints within their
bounds, 1,826 RAM read endpoints within their bounds, and 14 I/O margins
all positive (seed 1: SRAM command setup 4.112 ns, hold 1.028 ns, write
data setup 0.094 ns, read data setup 1.744 ns; the smallest ADC margin
0.075 ns). Seed 1 placed in 1,467 s and routed in 5,531 s.

The run's own verdict, with seed 3 committed:

```
timing: FAILED, the committed seed failed and 2 of 3 other seeds passed
```

With seed 1 committed again (8bc394c), `scripts/timing_summary.py
--release` on the same folders gives `timing: release met, the committed
seed and 1 of 3 other seeds passed`. A first `make release-timing SEED=1`
in the folder started placing seeds 2 and 3 again, whose flow removes the
earlier outputs; it was stopped, so the report files of seeds 2 and 3 are
gone and their figures above come from their summaries read before.
`make flash-image SEED=1` built and checked the golden and update image
from seed 1's bitstream.

Seed 3 misses on the readout's read request through the queue grant into
the first command stage (x 85 to x 10, 8.6 ns of route); seed 2 on the same
request and grant back into the readout, and on dp_clk on a control copy's
lead path (the registered enable of 7b543dc addresses it).

Benches of the run: the ci part passed apart from the two suites above;
tb-full 3 of 3, tb-netlist 2 of 2 with the planted mismatch caught,
accuracy 400 of 400 windows with no miss; the coverage run had passed
every smoke, directed and counterexample case and the first six reset
cases when this record was written, and was still running, so no
coverage figure is given. `make release` has not run to its end on
8bc394c, the release-1.0 tag.
