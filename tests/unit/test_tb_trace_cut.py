"""Judge of the fit window cut with a trace write pending"""
import importlib.util
import struct
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

spec = importlib.util.spec_from_file_location("run_tb", ROOT / "tests" / "tb" / "run_tb.py")
run_tb = importlib.util.module_from_spec(spec)
spec.loader.exec_module(run_tb)

LEADING_SEGMENT = struct.pack(">HHHBB", 64, 16, 16, 3, 0)
STOP_PS = 1_500_000_000


def header(pulse, flags, status, blocks, packets=1, cut=True):
    leading_fit = struct.pack(">iIHBBHH", 1000, 2000, 0, status, 0, blocks, 0)
    if cut:
        trailing_fit = bytes(10) + bytes([run_tb.FIT_NOT_FITTED]) + bytes(5)
        trailing_segment = bytes(7) + bytes([run_tb.SEGMENT_LOST])
    else:
        trailing_fit = struct.pack(">iIHBBHH", 1000, 2000, 0, 0x01, 0, 3, 0)
        trailing_segment = LEADING_SEGMENT
    return (b"\xa1\xde\x01" + bytes([flags]) + struct.pack(">I", pulse) + bytes(8)
            + bytes([pulse % 32, 0]) + struct.pack(">H", packets)
            + leading_fit + trailing_fit + LEADING_SEGMENT + trailing_segment + bytes(4))


def samples(pulse, segment):
    return b"\xa1\xde\x02" + bytes([segment]) + struct.pack(">IHHHH", pulse, 0, 64, 0, 0) + bytes(128)


MODEL = [header(1, 0x00, 0x01, 490, packets=2, cut=False), samples(1, 0), samples(1, 1)]


def judge(tmp_path, status, blocks, written):
    cut = [header(1, run_tb.STOPPED_PORT_FLAGS, status, blocks), samples(1, 0)]
    (tmp_path / "records.txt").write_text("".join(payload.hex() + "\n" for payload in cut))
    log = ["%d ADC: port A DCO held high for 40 half periods, port B runs on" % STOP_PS,
           "%d ADC: 91000 analyzer sample words checked, 0 differ, 3 tap reload gaps" % (STOP_PS + 5)]
    if written is not None:
        log.insert(0, "%d leading fit window ends, 110 blocks written to its trace RAM" % (STOP_PS - 1_000_000))
        log.insert(2, "%d leading fit window ends, %d blocks written to its trace RAM" % (STOP_PS + 100_000, written))
    (tmp_path / "tb_log.txt").write_text("\n".join(log) + "\n")
    messages = []
    _, _, _, failures = run_tb.trace_cut_judge(None, MODEL, cut, {}, str(tmp_path), messages.append)
    print("\n".join(messages))
    return failures


def test_fit_of_the_written_blocks_passes(tmp_path):
    assert judge(tmp_path, 0x11, 217, 217) == 0


def test_unwritten_word_read_fails(tmp_path):
    assert judge(tmp_path, 0x51, 217, 217) == 1


def test_blocks_beyond_the_written_ones_fail(tmp_path):
    assert judge(tmp_path, 0x11, 218, 217) == 1


def test_missing_window_count_fails(tmp_path):
    assert judge(tmp_path, 0x11, 217, None) == 1
