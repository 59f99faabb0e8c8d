Analyzer interface
==================

The analyzer connects to one dual-port LVDS ADC, two synchronous SRAMs, a
1000BASE-T PHY over RGMII, the configuration flash and the machine's
interlock. You control it and collect its records over UDP. This document
gives what you see at its pins, in its registers and in its packets, and the
outcome wherever two requests can meet on one address or resource. The
Analyzer specification explains how the design produces it.

Top-level ports
---------------

The ports are those of ``algedi_top``. The Pin and bank plan document gives
the pin, site, bank and I/O standard of every port bit and the VCCIO of
every bank. The plan is generated from the LPF, and the LPF check
(``scripts/check_lpf.py``) compares every port with the pin database of the
device, its bank with the plan and its I/O standard with the bank's VCCIO.
Each LVDS input is named by its true pin, and the LPF places the pair on
that pin with a 100 ohm termination.

The clock column gives the clock that launches an output or takes an input.
The In reset column gives what an output does while the reset of that
clock's domain is asserted (see Resets in the Analyzer specification). An
input marked asynchronous is taken by a synchronizer in each control copy.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 16 22 30

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Function
   * - ``osc_50m``
     - in
     - 1
     - is ctrl_clk
     -
     - 50 MHz oscillator, drives ctrl_clk and the PLL
   * - ``adc_a_dco``
     - in
     - 1
     - is the port A clock
     -
     - port A clock, 160 MHz
   * - ``adc_a_data``
     - in
     - 12
     - ``adc_a_dco``, both edges
     -
     - port A lanes, bit ``j`` of the even samples on bit ``j``
   * - ``adc_b_dco``
     - in
     - 1
     - is the port B clock
     -
     - port B clock, 160 MHz
   * - ``adc_b_data``
     - in
     - 12
     - ``adc_b_dco``, both edges
     -
     - port B lanes, bit ``j`` of the odd samples on bit ``j``
   * - ``adc_spi_sclk``
     - out
     - 1
     - ctrl_clk
     - low
     - ADC SPI clock, ctrl_clk / 4 (12.5 MHz) during a frame
   * - ``adc_spi_csn``
     - out
     - 1
     - ctrl_clk
     - high
     - ADC SPI chip select
   * - ``adc_spi_sdio``
     - inout
     - 1
     - ctrl_clk
     - released
     - ADC SPI data, driven while ``adc_spi_csn`` is low and never read
   * - ``adc_reset_n``
     - out
     - 1
     - ctrl_clk
     - low, and for 64 cycles after the reset
     - ADC reset
   * - ``sram_dq``
     - inout
     - 72
     - sram_clk
     - released once the writes issued before the reset have their data
     - SRAM data, bits 35:0 to SRAM 0 and 71:36 to SRAM 1
   * - ``sram_addr``
     - out
     - 19
     - sram_clk
     - not defined while ``sram_ce_n`` is high
     - SRAM word address, shared
   * - ``sram_ce_n``, ``sram_we_n``
     - out
     - 1 each
     - sram_clk
     - high (deselect) from the third edge
     - SRAM chip enable and write enable, shared
   * - ``sram_adv_ld``, ``sram_oe_n``, ``sram_cke_n``
     - out
     - 1 each
     - none
     - low
     - held low
   * - ``sram_clk_out``
     - out
     - 2
     - PLL CLKOS3
     - runs
     - forwarded 100 MHz clocks, bit 0 to SRAM 0, 1.5 ns ahead of sram_clk
   * - ``rgmii_rxc``
     - in
     - 1
     - is eth_rx_clk
     -
     - RGMII receive clock, 125 MHz
   * - ``rgmii_rxd``, ``rgmii_rx_ctl``
     - in
     - 4, 1
     - ``rgmii_rxc``, both edges
     -
     - RGMII receive data and control
   * - ``rgmii_txd``, ``rgmii_tx_ctl``
     - out
     - 4, 1
     - eth_tx_clk, both edges
     - low
     - RGMII transmit data and control
   * - ``rgmii_txc``
     - out
     - 1
     - eth_tx_clk at 90 degrees
     - runs
     - RGMII transmit clock, centred in the data at the pins
   * - ``eth_mdc``
     - out
     - 1
     - eth_tx_clk
     - low
     - PHY management clock, eth_tx_clk / 64 (1.95 MHz) during a frame
   * - ``eth_mdio``
     - inout
     - 1
     - eth_tx_clk
     - released
     - PHY management data
   * - ``eth_phy_reset_n``
     - out
     - 1
     - eth_tx_clk
     - low, and after the reset as given under PHY management
     - PHY reset
   * - ``interlock_permit``
     - out
     - 1
     - ctrl_clk
     - low
     - high while RF is permitted. The board must pull it low, so that it
       reads low while the device is unconfigured or configuring.
   * - ``postmortem_in``
     - in
     - 1
     - asynchronous
     -
     - a rising edge freezes the SRAM ring. The high level must last at
       least two ctrl_clk cycles (40 ns) to be seen.
   * - ``fiducial_in``
     - in
     - 1
     - asynchronous
     -
     - machine timing fiducial, its level readable in STATUS
   * - ``led``
     - out
     - 4
     - ctrl_clk
     - 0
     - bit 0 permit, bit 1 run state (control state 6), bit 2 frozen, bit 3
       tripped
   * - ``flash_csn``
     - out
     - 1
     - ctrl_clk
     - high
     - configuration flash chip select
   * - ``flash_mosi``, ``flash_miso``
     - out, in
     - 1 each
     - ctrl_clk
     - ``flash_mosi`` low
     - configuration flash data, clocked through USRMCLK on the CCLK pin at
       ctrl_clk / 4 (12.5 MHz)

``interlock_permit`` and ``led`` are the vote of the three control copies,
so a reset of one copy alone changes neither. ``postmortem_in`` held high
while a ctrl_clk reset ends counts as a rising edge, and the ring freezes
again. The eth_tx_clk domain is also reset by a PLL unlock, which resets
the PHY again.

ADC control
-----------

The analyzer only writes the ADC's test mode register 0x0D over the
three-wire SPI port and never reads it back. A frame holds ``adc_spi_csn``
low for 103 ctrl_clk cycles and sends 24 bits MSB first: a 0 (write), the
15-bit address 0x000D and the mode byte (0x00 normal, 0x01 ramp, 0x02
PRBS-7). ``adc_spi_sclk`` runs at ctrl_clk / 4 (12.5 MHz) and idles low,
SDIO changes while SCLK is low, and the ADC takes it on the rising edge.
The analyzer drives SDIO while CSN is low. ``adc_reset_n`` is low for the
first 64 ctrl_clk cycles after a ctrl_clk reset, and no frame starts
within 255 cycles of the reset. Training sends PRBS-7, then the ramp and
then normal mode, and normal mode also after a failed step.

SRAM bus
--------

The two SRAMs are pipelined synchronous parts with no bus turnaround (a
write takes its data two clocks after its command). They share the
address, ``sram_ce_n`` and ``sram_we_n``, and each gets its own forwarded
clock. ``sram_adv_ld``, ``sram_oe_n`` and ``sram_cke_n`` are held low, so
every command loads its own address and no burst is used. A command is a
read when ``sram_ce_n`` is low and ``sram_we_n`` high, a write when both
are low, and a deselect when ``sram_ce_n`` is high. Edges are counted from
the sram_clk edge ``c`` that puts a command on the pins.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - Command on the pins
     - c
   * - SRAM samples the command
     - c + 1, at the forwarded clock
   * - Write data and DQ output enable on the pins
     - c + 2
   * - SRAM samples write data
     - c + 3
   * - SRAM drives read data
     - after c + 2, released after c + 3
   * - Analyzer samples the DQ inputs
     - c + 3
   * - Earliest write command after a read
     - c + 2
   * - Its write data and DQ output enable on the pins
     - c + 4

A write is never issued in the cycle after a read, and a read is issued
only when neither of the two commands before it was a write. The analyzer
drives DQ only in cycles that carry write data. Each DQ pin takes its write
data and its output enable from its own I/O registers, which are released
(high impedance) from configuration on. A command reaches the pins four
sram_clk edges after the queue decides it, through three triplicated
stages, and the readout has the read data eight edges after the decision.
In an sram_clk reset the command pins show a deselect from the fourth
edge, because the three commands decided before the reset are already in
the stages. Those commands and a write already on the pins still get their
data. Word ``16,384 s + w`` is word ``w`` of
slot ``s``, as the Analyzer specification gives under Memory layout.

Ethernet frames
---------------

The analyzer sends and takes Ethernet II frames of 64 to 1,518 bytes with
the FCS, each after a preamble of seven 0x55 bytes and the start byte
0xD5. Frames shorter than 64 bytes are padded with zeros.

A received frame is taken only when its FCS is correct, its length is 64
to 1,518 bytes and its destination is LOCAL_MAC or the broadcast address.
Of those, the analyzer answers:

* an ARP request (hardware type 1, protocol 0x0800, lengths 6 and 4,
  operation 1) for LOCAL_IP, with an ARP reply from LOCAL_MAC and
  LOCAL_IP to the requester's addresses,
* an ICMP echo request in an IPv4 packet to LOCAL_IP of 28 to 1,500 bytes,
  with an echo reply that carries the request's identifier, sequence
  number and data (a reply whose data meets an uncorrectable byte of the
  receive buffer ends with TX_ER, see Status counters),
* a register request (see Register bus packets) in a UDP datagram to port
  41000 with a UDP length of 22 and an IP length of 42.

An IPv4 packet is taken only with version 4, a header of five words, a
correct header checksum, no fragmentation (MF and the fragment offset are
zero) and the frame long enough for its IP length. The UDP checksum is not
checked. Every other frame is dropped without an answer.

Every IPv4 packet sent has a header of five words, DSCP and ECN 0,
identification 0, the don't-fragment flag, a TTL of 64 and its header
checksum. UDP datagrams are sent with a checksum of 0. Answers leave from
UDP port 41000, or as ARP and ICMP replies, to the MAC address, IP address
and port of the request. Record packets leave from UDP port 41001.

PHY management
--------------

The analyzer addresses the PHY at management address 0, which the PHY's
straps must give. ``eth_phy_reset_n`` is low for 2^20 eth_tx_clk cycles (8.4
ms) after every eth_tx_clk reset. The analyzer reads the PHY's basic status
register (register 1) in a Clause 22 read frame of 32 preamble ones and
never writes a PHY register. Each read starts 2^17 eth_tx_clk cycles after
the end of the previous one (1.08 ms between reads), from the eth_tx_clk
reset on, also while ``eth_phy_reset_n`` is low.
``eth_mdc`` runs at eth_tx_clk / 64 (1.95 MHz) during a frame and idles low.
``eth_mdio`` changes after the falling edge of MDC, and the PHY's bits are
taken at the rising edge.

The link counts as up while three things hold: RXC has toggled within the
last 2 us, the RGMII in-band status that the PHY sends between frames shows
the link up, and the last read of the status register shows the link up (bit
2), or the PHY did not answer it. While the link is down, record packets are
dropped and counted at 13. Register requests are still executed, and their
answers are discarded like every other answer.

Register map
------------

Registers are 32 bits wide and addressed by word. The control copies hold
every register below 0x0030, the status counters sit at 0x0030 to 0x0043,
and the flash updater holds 0x0100 to 0x0103. A read or write of any other
address (0x0013, 0x001C to 0x001F, 0x0024 to 0x002F, 0x0044 to 0x00FF and
0x0104 to 0xFFFF) returns status 2. A request whose check fails returns
status 1 at every address below 0x0200 and status 2 above. Unused bits read
as zero and are ignored on a write. A write of a value wider than its field
keeps the low bits, except where a limit is given.

.. list-table::
   :header-rows: 1
   :widths: 9 16 6 14 55

   * - Address
     - Name
     - Access
     - After reset
     - Contents
   * - 0x0000
     - ID
     - R
     - 0x414C4744
     - identifier
   * - 0x0001
     - VERSION
     - R
     - 0x00010000
     - design version
   * - 0x0002
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 run. While it is 0, no pulse takes a number or leaves a
       record, and the excursion check still runs. Writing 1 to bit 1
       starts a training, bit 2 releases the freeze, bit 3 resets the
       interlock latch and bit 4 freezes the ring.
       Bits 1 to 4 read as 0.
   * - 0x0003
     - STATUS
     - R
     - 0x00000880
     - see the STATUS table. Bits 4 to 6 and 10 follow the port clocks,
       the PLL lock and ``fiducial_in`` from the first cycles after reset
   * - 0x0004
     - MAG_ON
     - RW
     - 4000
     - leading-edge magnitude threshold, 16 bits. The excursion check also
       arms only once M has been at or above it for 8 clocks
   * - 0x0005
     - MAG_OFF
     - RW
     - 3000
     - trailing-edge magnitude threshold, 16 bits
   * - 0x0006
     - MAG_GATE
     - RW
     - 2000
     - magnitude below which a clock's frequency carries no weight, 16 bits
   * - 0x0007
     - PRETRIGGER
     - RW
     - 512
     - pre-trigger length in clocks, 12 bits. The segment buffers use at
       most 2^SEG_LOG2 - 50 (4,046 at full size).
   * - 0x0008
     - EXC_FREQ_LOW
     - RW
     - -524,288
     - lower edge of the excursion frequency window, signed, units of F
       (1,220.7 Hz), saturated to 20 bits. It reads back sign-extended to
       32 bits.
   * - 0x0009
     - EXC_FREQ_HIGH
     - RW
     - 524,287
     - upper edge of the same window, saturated and read back as
       EXC_FREQ_LOW
   * - 0x000A
     - EXC_MAG_LOW
     - RW
     - 0
     - lower edge of the excursion magnitude window, units of M, 16 bits
   * - 0x000B
     - EXC_MAG_HIGH
     - RW
     - 65,535
     - upper edge of the same window
   * - 0x000C
     - EXC_AVERAGE
     - RW
     - 4
     - log2 of the average length L, limited to 4. A change clears the
       running average.
   * - 0x000D
     - EXC_PERSIST
     - RW
     - 28
     - persistence in clocks, limited to 48. The check uses at least L + 12
       and at most 48.
   * - 0x000E
     - EXC_HOLDOFF
     - RW
     - 400
     - clocks from the leading edge to arming, 16 bits. The check is armed
       10 clocks after M first reaches MAG_ON at the earliest
   * - 0x000F
     - PULSE_END
     - RW
     - 16,000
     - clocks from the leading edge to disarming, 16 bits. After a pulse
       that the check confirmed, a leading edge starts a new window only
       once M has been below MAG_ON for 66 clocks
   * - 0x0010
     - FIT_BAND
     - RW
     - 33
     - settling band in block-frequency units (305.2 Hz), 16 bits. A fit
       takes FIT_BAND and FIT_SMOOTH when the engine starts it, up to about
       1 ms after its edge.
   * - 0x0011
     - FIT_SMOOTH
     - RW
     - 2
     - log2 of the overshoot smoothing length in blocks, 4 bits
   * - 0x0012
     - CLOCK_WAIT
     - RW
     - 50,000
     - ctrl_clk cycles that both port clocks must be present before a
       restart, 24 bits (1 ms after reset)
   * - 0x0014, 0x0015
     - LOCAL_MAC_HI, LOCAL_MAC_LO
     - RW
     - 02:00:A1:DE:00:01
     - local MAC address, bits 47:32 in 0x0014 and 31:0 in 0x0015
   * - 0x0016
     - LOCAL_IP
     - RW
     - 192.168.1.10
     - local IPv4 address
   * - 0x0017, 0x0018
     - DEST_MAC_HI, DEST_MAC_LO
     - RW
     - FF:FF:FF:FF:FF:FF
     - record destination MAC address, split as LOCAL_MAC
   * - 0x0019
     - DEST_IP
     - RW
     - 255.255.255.255
     - record destination IPv4 address
   * - 0x001A
     - DEST_PORT
     - RW
     - 41001
     - record destination UDP port
   * - 0x001B
     - DUMP_SLOT
     - RW
     - 0
     - a write sends the record of slot ``data[4:0]`` again from the SRAM.
       A read returns the slot last written
   * - 0x0020
     - PULSE_COUNT
     - R
     - 0
     - pulses numbered since reset, 32 bits. A pulse takes its number when
       its excursion window is confirmed, so a phantom edge adds none
   * - 0x0021
     - TRIPS
     - R
     - 0
     - interlock trips since reset, 16 bits
   * - 0x0022
     - CLOCK_LOSSES
     - R
     - 0
     - ADC clock losses, capture slips (a port clock stop shorter than the loss detection) and ADC
       domain resets that the copies did not order, since reset, 16 bits
   * - 0x0023
     - TRAIN_STATUS
     - R
     - 0
     - bit 0 trained, bit 1 training in progress, bit 2 last training failed,
       bits 15:8 trainings ended with a result, failed ones included
   * - 0x0030 to 0x0043
     - COUNTERS
     - R
     - 0, see below
     - 16-bit status counters, see below
   * - 0x0100
     - FLASH_ADDR
     - RW
     - 0
     - byte address of the next flash command, 24 bits
   * - 0x0101
     - FLASH_DATA
     - RW
     - 0
     - a write appends four bytes to the page buffer, bits 31:24 first. A read
       returns the last word read from the flash.
   * - 0x0102
     - FLASH_COMMAND
     - RW
     - 0
     - a write starts a flash command. A read returns bits 3:0 of the last
       value written, also of a refused command.
   * - 0x0103
     - FLASH_STATUS
     - R
     - 0
     - see the FLASH_STATUS table

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - permit, as driven on ``interlock_permit``
   * - 1
     - interlock latch set
   * - 2
     - ring frozen
   * - 3
     - lanes trained
   * - 4, 5
     - port A clock present, port B clock present
   * - 6
     - PLL locked
   * - 7
     - ADC domains held in reset
   * - 8
     - clock-loss seal requested
   * - 9
     - last training failed
   * - 10
     - ``fiducial_in`` level
   * - 11
     - run setting
   * - 14:12
     - control state: 0 hold, 1 restart, 2 settle, 3 training, 4 check,
       5 training failed, 6 run, 7 clock loss

The permit is high only in the run state, with the lanes trained, both port
clocks present and the latch clear. A port clock counts as missing after 64
ctrl_clk cycles (1.28 us) without a toggle of its presence divider.

Status counters
~~~~~~~~~~~~~~~

Each counter is 16 bits and wraps at 65,536. You read it at 0x0030 plus its
index, and a write returns status 3. A counter is kept in the clock domain
given below and is cleared by the reset of that domain, so counter 16 is
cleared whenever the copies hold the ADC domains, which they do after
configuration and after every clock loss. Counters 9 and 10 can count from
the first SRAM scrub pass after configuration, because that pass meets the
SRAM's contents at power-up.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Index
     - Domain
     - Counter
   * - 0
     - sram_clk
     - fit trace words corrected and written back by the scrubber, and
       fit event entries corrected
   * - 1
     - sram_clk
     - fit trace words found uncorrectable as the sums pass of a fit reads
       them, and uncorrectable fit event entries
   * - 2
     - sram_clk
     - edges not fitted because the trace buffer was busy
   * - 3, 4, 5
     - sram_clk
     - leading segment buffer: codewords corrected by the drain or the
       scrubber, words found uncorrectable (also trigger entries), segments
       lost (also those of an uncorrectable trigger entry)
   * - 6, 7, 8
     - sram_clk
     - trailing segment buffer, the same
   * - 9
     - sram_clk
     - SRAM and header store words corrected and written back by a scrubber
   * - 10
     - sram_clk
     - SRAM and header store words found uncorrectable by a scrubber, on
       every pass
   * - 11
     - sram_clk
     - records completed by the record manager, and records queued again
       after a late pulse report
   * - 12, 13
     - eth_tx_clk
     - record packets sent, record packets dropped
   * - 14, 15
     - eth_tx_clk
     - record FIFO words corrected, uncorrectable
   * - 16
     - dp_clk
     - port B FIFO codewords found uncorrectable, whose sample words
       leave the capture without their valid flag, flag their segment as
       blanked and set fit status bit 6 of the fits whose windows they
       reach
   * - 17
     - sram_clk
     - record readouts cut by a new pulse's claim on their header entry,
       counted when the claim arrives
   * - 18
     - sram_clk
     - queued records dropped by a new pulse's claim on their header
       entry, counted when the readout skips them
   * - 19
     - eth_tx_clk
     - receive buffer bytes found uncorrectable as an echo reply is sent

Packets counted at 12 and 13 are record packets only. ARP, ICMP and
register answers are not counted.

Every counter steps by at most one a clock, so a read returns a value that
the counter held within the last few ctrl_clk cycles. Events that arrive
together (two at counters 0 and 1, up to four at counter 16) are queued and
counted on the following clocks. The queue holds up to 223 events (three
at counters 9 and 10, whose two scrubbers seldom report in the same clock),
and events that arrive while it is full are not counted.

Flash commands
~~~~~~~~~~~~~~

The updater drives the flash in SPI mode 0 at 12.5 MHz. It never sends a
command that writes the flash's status register, so it cannot remove the
write protection of the golden region.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Command
     - What it does
   * - 1
     - read ID
     - sends 0x9F and puts the three ID bytes in FLASH_DATA bits 23:0
   * - 2
     - read word
     - sends 0x03 with FLASH_ADDR and puts four bytes in FLASH_DATA, the
       first in bits 31:24
   * - 3
     - program
     - sends 0x06, then 0x02 with FLASH_ADDR and the buffered bytes, then
       polls the flash status (0x05) until its busy bit clears. The buffer
       is empty afterwards.
   * - 4
     - sector erase
     - sends 0x06, then 0xD8 with FLASH_ADDR, then polls as for a program
   * - 5
     - status poll
     - reads the flash status byte once into FLASH_STATUS bits 15:8
   * - 6
     - clear buffer
     - empties the page buffer

A command is refused with status 3, and FLASH_STATUS bit 1 is set, when
the updater is busy, bits 31:4 of the written value are not zero, the code
is 0 or above 6, a program or erase has FLASH_ADDR below 0x400000, or a
program has an empty buffer or would run past the end of its 256-byte page
(``FLASH_ADDR[7:0]`` plus the buffered bytes above 256). FLASH_ADDR does
not advance, so you write it before each command. A write of FLASH_ADDR
with bits 31:24 set returns status 2, and one while the updater is busy
returns status 3. A write of FLASH_DATA while a command runs or with 256
bytes buffered returns status 3.

.. list-table:: FLASH_STATUS
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - busy, a command or a buffer write is in progress
   * - 1
     - the last command was refused
   * - 2
     - the last program or erase stopped after 2^22 polls with the flash
       still busy
   * - 3
     - a buffered byte was uncorrectable when it was sent to the flash.
       Bytes of the page buffer beyond the buffered ones are never checked
   * - 15:8
     - flash status byte from the last poll
   * - 24:16
     - bytes in the page buffer, 0 to 256

Bits 2 and 3 are cleared when the next program or erase starts. A write of
FLASH_STATUS returns status 2.

Register bus packets
--------------------

Requests go to UDP port 41000 of the analyzer. Every field is big-endian.

.. list-table::
   :header-rows: 1

   * - Offset
     - Request field
     - Response field
   * - 0
     - u16 magic 0xA1DE
     - u16 magic 0xA1DE
   * - 2
     - u8 type 0x10
     - u8 type 0x11
   * - 3
     - u8 operation, 0 read, 1 write
     - u8 operation
   * - 4
     - u16 sequence number
     - u16 sequence number
   * - 6
     - u16 address
     - u16 address
   * - 8
     - u32 data
     - u32 data read, or the request's data for a write or an error
   * - 12
     - u16 check
     - u8 status, u8 0

The check is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF,
no reflection, no final XOR) over the seven bytes of operation, address and
data. Its value for the ASCII string ``123456789`` is 0x29B1.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - check failed, nothing was written
   * - 2
     - no register at this address
   * - 3
     - refused, nothing was written (a read-only register, a busy unit, a
       command outside its limits, or no answer in time)

The response goes to the MAC address, IP address and UDP port that the
request came from. A request whose sequence number equals that of the last
executed request is answered from the stored response and not executed
again.

Record packets
--------------

Records leave from UDP port 41001 to the destination in DEST_MAC, DEST_IP
and DEST_PORT. Each record is a header packet followed by the sample
packets of the leading segment and then those of the trailing segment.
Every field is big-endian.

Header packet, 72 bytes of payload:

.. list-table::
   :header-rows: 1

   * - Offset
     - Field
   * - 0
     - u16 magic 0xA1DE
   * - 2
     - u8 type 0x01
   * - 3
     - u8 record flags, see below
   * - 4
     - u32 pulse number
   * - 8
     - u64 timestamp, ctrl_clk cycles since reset when the pulse's number
       reached ctrl_clk, about 11 dp_clk cycles after its leading edge
   * - 16
     - u8 slot (the pulse number modulo 32), u8 0, u16 number of sample
       packets that follow
   * - 20
     - leading fit: i32 final frequency, u32 settling time (bits 23:0), u16
       overshoot, u8 fit status, u8 0, u16 blocks used, u16 0
   * - 36
     - trailing fit, the same 16 bytes
   * - 52
     - leading segment: u16 length in clocks, u16 trigger offset in clocks,
       u16 valid pre-trigger clocks, u8 trigger lane, u8 segment flags
   * - 60
     - trailing segment, the same 8 bytes
   * - 68
     - u16 uncorrectable codewords in the record, u16 0

.. list-table:: Record flags
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - live pulse while frozen, sent without sample packets
   * - 1
     - an ADC clock was lost during the pulse
   * - 2
     - the interlock tripped during the pulse
   * - 3
     - the record is without its trailing edge, or was closed without its
       trailing descriptor or trailing fit
   * - 4
     - dump from the SRAM, requested through DUMP_SLOT
   * - 5
     - the leading edge came within 1,023 dp_clk cycles after a tap reload
       was issued, so the leading segment and the leading fit can miss
       samples

Segment flags: bit 0 lost, bit 1 short, bit 2 blanked, bit 3 entry
uncorrectable. A blanked segment
holds at least one word that left the capture without its valid flag,
during a tap reload or for an uncorrectable port B FIFO codeword, and was
written as zero samples. A lost segment has length, trigger
offset and valid pre-trigger clocks of 0 and keeps its trigger lane. A
short segment ends at the last word written before an ADC clock stopped.

Bit 3 is set together with bit 0 when the segment's trigger entry was
found uncorrectable on its way to the drain. Its samples are not sent, and
its trigger lane reads 0, because only the pulse number, the half and the
run count of the entry are kept in a plain copy. The record still carries
the fit and the other segment of the pulse.

Fit status bits: 0 fitted, 1 not fitted because the trace buffer was busy,
2 window too short, 3 no settling found, 4 clock loss during the window, 5
search ended at the edge of its range, 6 uncorrectable word. An edge that
is not fitted has status 0x02 and every other fit field 0, and so has a fit
that never arrived.

Bit 6 is added to the other bits (0x41, for example) when the fit can be
wrong because of an uncorrectable word. This is the case when the fit read
a trace word found uncorrectable, which then carries no weight, or when a
detect word that its window takes in lies within three words of a capture
word dropped for an uncorrectable port B FIFO codeword. A window takes in
the words of its whole blocks, and a trailing window also those of the
block whose gate closed it. The bit is also set when the edge's
fit event entry was found uncorrectable. The entry is then taken from a
plain copy stored beside its codeword, so the edge keeps its pulse number,
its trace buffer and its fit, and later edges are not affected. If that
edge was not fitted, its status is 0x42. Counter 1 counts these words and
entries as given under Status counters.

The uncorrectable count adds the codewords found uncorrectable while the
record is read from the SRAM and the uncorrectable header store words.

Sample packet, 16 bytes of header and 2 bytes a sample:

.. list-table::
   :header-rows: 1

   * - Offset
     - Field
   * - 0
     - u16 magic 0xA1DE
   * - 2
     - u8 type 0x02
   * - 3
     - u8 segment, 0 leading, 1 trailing
   * - 4
     - u32 pulse number
   * - 8
     - u16 packet index within the segment
   * - 10
     - u16 sample count, 512 except in the last packet of a short segment
   * - 12
     - u16 uncorrectable codewords in this packet
   * - 14
     - u16 0
   * - 16
     - samples, i16 each, the 12-bit sample sign-extended. A sample whose
       SRAM codeword or record FIFO word was found uncorrectable is sent as
       0x8000.

A segment of ``length`` clocks gives ``ceil(8 length / 512)`` packets. A
lost segment and a live pulse give none. A record can end with fewer
sample packets than its header announced, when a new pulse claims its
header entry during the readout (see below).

Every packet passes the record FIFO on its way to the transmitter, and each
FIFO word is checked again as it is sent. When a FIFO word that holds two
samples of a sample packet is found uncorrectable, both samples are sent as
0x8000. The packet's uncorrectable count at offset 12 and the record's count
at offset 68 have left by then and do not include such a word, so in the
record the 0x8000 samples are its only mark. An uncorrectable FIFO word
anywhere else, in the header packet or in the first 16 bytes of a sample
packet, could carry a wrong pulse number, packet index or fit. The rest of
that frame is sent with TX_ER asserted, so the PHY sends error symbols and
your receiving MAC discards the frame. When the FIFO word that holds the
packet's length is uncorrectable, the packet is not sent at all. Either way
you see the record without its header packet or with a gap in its packet
indices. Counter 15 counts every uncorrectable FIFO word, and counter 13
counts each packet that is cut or not sent for one.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two register writes, to one address or to two
     - The responder builds one answer at a time and the register path
       holds one request in flight. A frame that needs an answer while
       another answer is being built is dropped without an answer. The
       writes apply in the order in which they are executed, and the later
       one wins. A host that sends its next request only after the previous
       answer sees its own order.
   * - A repeated sequence number
     - If it equals the sequence number of the last executed request, the
       stored response is sent again and the request is not executed. If
       the stored response is found uncorrectable, the request is executed
       again. An older request that arrives after a newer one is executed
       again. After an eth_tx_clk reset no request counts as a repeat.
   * - A network setting written while a record or an answer is being
       sent
     - The Ethernet side takes LOCAL_MAC to DEST_PORT from the copies one
       byte at a time and has each byte again within 5.2 us of its write.
       A frame built meanwhile can carry the old value of a byte next to
       the new value of another, for example half of a changed MAC
       address. Write the destination settings before you start the run,
       or wait 6 us after the last write before you rely on the new
       address.
   * - A register write against a status update
     - STATUS, PULSE_COUNT, TRIPS, CLOCK_LOSSES, TRAIN_STATUS, ID, VERSION
       and the counters are never written by a request. A write returns
       status 3 and changes nothing. A read returns the voted value in the
       cycle of its answer. A counter read returns a value that the counter
       held within the last few ctrl_clk cycles, apart from the steps of
       counters 0, 1 and 16 given under Status counters.
   * - A trigger setting written while the previous one is still passing
       into dp_clk
     - MAG_ON to PULSE_END and a change of the run bit are refused with
       status 3 until the previous transfer has been acknowledged, which
       takes about ten ctrl_clk cycles. Because your requests arrive at
       least 672 ns apart, this happens only after a transfer that the
       analyzer started itself, at a change of state or a clock recovery.
       You repeat the write. An accepted setting applies in the datapath a
       few cycles after its answer, also in the middle of a pulse. While
       the ADC domains are held, such a write is taken and passes into
       dp_clk after the hold.
   * - Interlock reset against a trip
     - The latch stays set if the trip level is present in the cycle of the
       reset. A reset during an excursion that has already tripped and still
       lasts clears the latch, and the excursion trips again only after it
       has ended and begun again.
   * - Freeze against a drain in progress
     - The first frozen pulse is the first pulse numbered after the
       freeze. A pulse numbered before it completes into its slot, even
       when its drain starts after the freeze. The decision is made from the
       voted freeze state. The frozen flag of a pulse report can add a
       freeze but never remove one.
   * - Freeze while frozen, post-mortem while frozen
     - No effect. The first frozen pulse stays as it was.
   * - Release against live pulses
     - The release clears the freeze for pulses that start after it and
       cancels a dump that has not started. It moves no live entry,
       because a live pulse uses entry 32 plus its pulse number modulo 32.
       A live pulse open at the release keeps its entry, and its drains are
       still dropped.
   * - Scrub read, drain write and readout read on one SRAM word
     - The command queue issues one command a cycle in the order drain
       write, scrub write-back, scrub read, readout read. A drain write to
       the word under scrub, from the scrub read to its write-back, drops
       the write-back, so the drained word stays and is checked on the next
       sweep. A read waits until no write has been issued in the two cycles
       before it, so it sees every earlier write. A record is queued for
       readout only after its last drain word has been issued. Two drain
       writes never meet, because each unit writes its own half of the
       slot. A scrub read and a readout read of one word are both reads, so
       their order is free.
   * - A new pulse against the readout of its header entry
     - When the pulse report of a new pulse claims a header entry, a record
       of that entry still in the queue is dropped and a readout of it in
       progress stops. If no packet of the record has started, nothing is
       sent. Otherwise the packet being sent is completed and no further
       packets follow. The header already copied for the readout is not
       changed by the claim. Counter 17 counts the cut readouts and
       counter 18 the dropped records.
   * - Record manager write against a header store scrub
     - A write to the word under scrub, from the scrub read to the
       write-back, drops the write-back.
   * - An edge against a busy buffer
     - Every trigger gives exactly one descriptor in trigger order, and
       one fit result unless it finds all 16 fit event entries taken. Such
       an edge gets no fit, its fit fields keep their defaults, and its
       record leaves only when a later pulse closes it. An edge that
       arrives during the post-trigger capture of the previous edge of its
       type, while the other half is still draining, or with the descriptor
       queue full has a lost segment and keeps its fit. An edge whose trace buffer is still used by the
       previous edge of its type has the fit status 0x02 and keeps its
       segment. Lost edges that find the crossing full are passed on as one
       run, so each still has its own descriptor with consecutive pulse
       numbers, but every one after the first reports lane 0.
   * - A dump against live records
     - A pending dump and the record queue are served in turn, so after a
       dump the next queued record goes before another dump. A dump request
       replaces one that has not started. A dump of an entry that a new
       pulse claims is cut as any readout is. A dump that has not started
       when a new pulse claims its entry is neither cancelled nor counted.
       It reads the entry as the new pulse has left it, so while that pulse
       is still being recorded the dump sends its header without samples.
   * - A record against a stalled or absent link
     - Records wait in a queue of four, which at 50 pulses a second never
       holds more than two. A record that finds the queue full is not sent,
       and counter 11 counts it. A record packet that the link cannot take is
       dropped and counted, and answers without a link are discarded.
   * - Parts of a record against the order of pulses
     - A descriptor or fit result up to 15 pulse numbers ahead of the
       newest pulse report waits for its report. Any other that matches no
       open pulse is dropped with its samples. Records leave in pulse
       order. A complete pulse waits while the pulse before it is open, and
       a pulse that never completes is closed with what it has when the
       report of the pulse two numbers later arrives. A phantom edge, which
       one datapath upset gives without RF, takes no number of its own. Its
       segments and fits carry the number of the next numbered pulse and
       fill that pulse's record, whose own are then dropped as repeats, and
       every later record keeps its number.
   * - A pulse against a tap reload
     - The analyzer reloads the ADC lane delays 8,192 clocks (102.4 us)
       after each trailing edge, unless a new pulse starts first, and after
       each training. A reload holds the samples invalid for about 8 us. A
       leading edge during a reload still triggers, and its segment and
       leading fit can miss samples. Its record carries flag bit 5, and
       every segment that holds words of the reload, also one of another
       pulse whose pretrigger span reaches into it, carries segment flag
       bit 2.
   * - A late pulse report against a closed pulse
     - A second report of a pulse whose record has already been queued adds
       its flags to the stored header, and the record is queued again and
       sent whole a second time, with the new flags. A dump of the slot
       shows them too. This holds while the pulse is the last one opened
       with the same low bit of its number. A later report, or one whose
       timestamp differs from the first report's, is dropped.
   * - A flash update against a reset
     - A ctrl_clk reset stops the updater at once and raises ``flash_csn``.
       A program or erase that was cut leaves the update region incomplete.
       The page buffer and FLASH_ADDR are cleared. The golden region is
       never written, and a failed update image falls back to it at the
       next configuration.
   * - An answer and a record packet waiting together
     - The transmitter sends one frame at a time. When it is free and both
       wait, the answer (register, ARP or ICMP) goes first and the record
       packet follows. An answer never interrupts a frame already started.
   * - A freeze and a release in the same ctrl_clk cycle
     - The release is applied first. A ring that was frozen is released
       and stays released. A ring that was not frozen is frozen. Either
       way a dump that has not started is cancelled.
   * - A training command outside the run and failed states
     - CONTROL bit 1 starts a training only in the run state (6) and the
       training failed state (5). In every other state it has no effect,
       and the rest of the write is applied.
   * - A register request against a reset
     - A request in flight when the ctrl_clk or eth_tx_clk domain is reset
       gets no answer, and you repeat it. No port accepts a request while
       the logic behind it is in reset.
