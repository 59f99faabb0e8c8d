"""Register map and register bus packets"""
import struct
from dataclasses import dataclass

REG_ID = 0x0000
REG_VERSION = 0x0001
REG_CONTROL = 0x0002
REG_STATUS = 0x0003
REG_MAG_ON = 0x0004
REG_MAG_OFF = 0x0005
REG_MAG_GATE = 0x0006
REG_PRETRIGGER = 0x0007
REG_EXC_FREQ_LOW = 0x0008
REG_EXC_FREQ_HIGH = 0x0009
REG_EXC_MAG_LOW = 0x000A
REG_EXC_MAG_HIGH = 0x000B
REG_EXC_AVERAGE = 0x000C
REG_EXC_PERSIST = 0x000D
REG_EXC_HOLDOFF = 0x000E
REG_PULSE_END = 0x000F
REG_FIT_BAND = 0x0010
REG_FIT_SMOOTH = 0x0011
REG_CLOCK_WAIT = 0x0012
REG_LOCAL_MAC_HI = 0x0014
REG_LOCAL_MAC_LO = 0x0015
REG_LOCAL_IP = 0x0016
REG_DEST_MAC_HI = 0x0017
REG_DEST_MAC_LO = 0x0018
REG_DEST_IP = 0x0019
REG_DEST_PORT = 0x001A
REG_DUMP_SLOT = 0x001B
REG_PULSE_COUNT = 0x0020
REG_TRIPS = 0x0021
REG_CLOCK_LOSSES = 0x0022
REG_TRAIN_STATUS = 0x0023
REG_COUNTER_BASE = 0x0030
REG_FLASH_ADDR = 0x0100
REG_FLASH_DATA = 0x0101
REG_FLASH_COMMAND = 0x0102
REG_FLASH_STATUS = 0x0103

ID_VALUE = 0x414C4744

# status counters, read at REG_COUNTER_BASE + index
CNT_FIT_CORRECTED = 0
CNT_FIT_UNCORRECTABLE = 1
CNT_FITS_SKIPPED = 2
CNT_SEG0_CORRECTED = 3
CNT_SEG0_UNCORRECTABLE = 4
CNT_SEG0_LOST = 5
CNT_SEG1_CORRECTED = 6
CNT_SEG1_UNCORRECTABLE = 7
CNT_SEG1_LOST = 8
CNT_SRAM_CORRECTED = 9
CNT_SRAM_UNCORRECTABLE = 10
CNT_RECORDS_STORED = 11
CNT_PACKETS_SENT = 12
CNT_PACKETS_DROPPED = 13
CNT_ETH_CORRECTED = 14
CNT_ETH_UNCORRECTABLE = 15
CNT_CAPTURE_UNCORRECTABLE = 16
CNT_CLAIM_CUTS = 17
CNT_CLAIM_DROPS = 18
CNT_RX_BUFFER_UNCORRECTABLE = 19
COUNTERS = 20

# control register bits
CONTROL_RUN = 0
CONTROL_TRAIN = 1
CONTROL_RELEASE_FREEZE = 2
CONTROL_INTERLOCK_RESET = 3
CONTROL_FREEZE_NOW = 4

MAGIC = 0xA1DE
TYPE_REQUEST = 0x10
TYPE_RESPONSE = 0x11
OP_READ = 0
OP_WRITE = 1
STATUS_OK = 0
STATUS_CHECK_FAILED = 1
STATUS_BAD_ADDRESS = 2
STATUS_REFUSED = 3
REQUEST_PORT = 41000
RECORD_PORT = 41001


def crc16_ccitt_false(data, crc=0xFFFF):
    """Return CRC-16/CCITT-FALSE: polynomial 0x1021, init 0xFFFF, no reflection, no final XOR."""
    for byte in bytes(data):
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def request_check(op, addr, data):
    """Return the check over op, addr and data as sent (7 bytes)."""
    return crc16_ccitt_false(struct.pack(">BHI", op & 0xFF, addr & 0xFFFF, data & 0xFFFFFFFF))


def encode_request(op, seq, addr, data=0, check=None):
    """Return the 14-byte request payload; check defaults to the correct CRC."""
    if check is None:
        check = request_check(op, addr, data)
    return struct.pack(">HBBHHIH", MAGIC, TYPE_REQUEST, op, seq & 0xFFFF, addr & 0xFFFF,
                       data & 0xFFFFFFFF, check & 0xFFFF)


def decode_request(payload):
    """Return (op, seq, addr, data, check, check_ok) of a request payload."""
    if len(payload) != 14:
        raise ValueError(f"request payload has {len(payload)} bytes, expected 14")
    magic, kind, op, seq, addr, data, check = struct.unpack(">HBBHHIH", bytes(payload))
    if magic != MAGIC or kind != TYPE_REQUEST:
        raise ValueError(f"not a register request: magic {magic:#06x}, type {kind:#04x}")
    return op, seq, addr, data, check, check == request_check(op, addr, data)


def encode_response(op, seq, addr, data, status):
    """Return the 14-byte response payload."""
    return struct.pack(">HBBHHIBB", MAGIC, TYPE_RESPONSE, op, seq & 0xFFFF, addr & 0xFFFF,
                       data & 0xFFFFFFFF, status, 0)


def decode_response(payload):
    """Return (op, seq, addr, data, status) of a response payload."""
    if len(payload) != 14:
        raise ValueError(f"response payload has {len(payload)} bytes, expected 14")
    magic, kind, op, seq, addr, data, status, pad = struct.unpack(">HBBHHIBB", bytes(payload))
    if magic != MAGIC or kind != TYPE_RESPONSE or pad:
        raise ValueError(f"not a register response: magic {magic:#06x}, type {kind:#04x}")
    return op, seq, addr, data, status


@dataclass
class Settings:
    """Register values that the model uses, as written to the analyzer."""
    mag_on: int
    mag_off: int
    mag_gate: int
    pretrigger: int
    freq_low: int
    freq_high: int
    mag_low: int
    mag_high: int
    average_log2: int = 4
    persist: int = 16
    holdoff: int = 240
    pulse_end: int = 720
    fit_band: int = 33
    fit_smooth: int = 2

    def writes(self, run=True):
        """Return the (addr, data) register writes that load these settings, run last."""
        pairs = [
            (REG_MAG_ON, self.mag_on),
            (REG_MAG_OFF, self.mag_off),
            (REG_MAG_GATE, self.mag_gate),
            (REG_PRETRIGGER, self.pretrigger),
            (REG_EXC_FREQ_LOW, self.freq_low),
            (REG_EXC_FREQ_HIGH, self.freq_high),
            (REG_EXC_MAG_LOW, self.mag_low),
            (REG_EXC_MAG_HIGH, self.mag_high),
            (REG_EXC_AVERAGE, self.average_log2),
            (REG_EXC_PERSIST, self.persist),
            (REG_EXC_HOLDOFF, self.holdoff),
            (REG_PULSE_END, self.pulse_end),
            (REG_FIT_BAND, self.fit_band),
            (REG_FIT_SMOOTH, self.fit_smooth),
        ]
        if run:
            pairs.append((REG_CONTROL, 1 << CONTROL_RUN))
        return [(addr, value & 0xFFFFFFFF) for addr, value in pairs]
