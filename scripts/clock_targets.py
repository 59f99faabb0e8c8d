"""Clock targets of the specification, by the clock's source net"""
import re

# nextpnr names a promoted clock $glbnet$<net>, and an input pin's net <pin>$TRELLIS_IO_IN
TARGETS_MHZ = {
    "osc_50m": 50.0,
    "dp_clk": 80.0,
    "adc_b_clk": 80.0,
    "sram_clk": 100.0,
    "eth_tx_clk": 125.0,
    "rgmii_rxc": 125.0,
}


def source_net(clock):
    """Return the clock's source net name without nextpnr's prefixes and suffixes."""
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", clock)


def target_of(clock):
    """Return the target in MHz of a report clock, or None."""
    return TARGETS_MHZ.get(source_net(clock))
