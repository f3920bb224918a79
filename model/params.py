import os
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent
# Build folder of the make call that runs the tests, relative to the checkout unless absolute
BUILD = ROOT / os.environ.get("BUILD", "build")
PACKAGE_FILE = ROOT / "rtl" / "common" / "fsc_pkg.sv"
COEF_FILE = ROOT / "rtl" / "common" / "proto_coef.hex"

_LOCALPARAM = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);", re.MULTILINE)


def read_package(path=PACKAGE_FILE):
    values = {}
    for name, expression in _LOCALPARAM.findall(path.read_text()):
        if not re.fullmatch(r"[\w\s+*-]+", expression):
            raise ValueError(f"{path}: cannot evaluate {name} = {expression}")
        values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
    return values


_PKG = read_package()

ANTENNAS = _PKG["ANTENNAS"]
CHANNELS = _PKG["CHANNELS"]
FRAME_ADVANCE = _PKG["FRAME_ADVANCE"]
TAPS_PER_BRANCH = _PKG["TAPS_PER_BRANCH"]
PROTOTYPE_LENGTH = _PKG["PROTOTYPE_LENGTH"]
COEF_WIDTH = _PKG["COEF_WIDTH"]
FFT_WIDTH = _PKG["FFT_WIDTH"]
FIR_SHIFT = _PKG["FIR_SHIFT"]
SAMPLE_WIDTH = _PKG["SAMPLE_WIDTH"]
WEIGHT_WIDTH = _PKG["WEIGHT_WIDTH"]
Z_WIDTH = _PKG["Z_WIDTH"]
ACC_WIDTH = _PKG["ACC_WIDTH"]
FRAMES_PER_EPOCH = _PKG["FRAMES_PER_EPOCH"]
SAMPLES_PER_SECOND = _PKG["SAMPLES_PER_SECOND"]
SAMPLES_PER_EPOCH = _PKG["SAMPLES_PER_EPOCH"]
LINK_LATENCY = _PKG["LINK_LATENCY"]
DELAY_LATENCY = _PKG["DELAY_LATENCY"]
PACKAGE_CASCADE_DELAY = _PKG["CASCADE_DELAY"]
OUTPUT_DELAY = _PKG["OUTPUT_DELAY"]
LATENCY = _PKG["LATENCY"]
DELAY_DEPTH = _PKG["DELAY_DEPTH"]
MAX_INTEGRATION_FRAMES = _PKG["MAX_INTEGRATION_FRAMES"]

# frames whose window reaches back over the prototype
FRAME_TERMS = -(-PROTOTYPE_LENGTH // FRAME_ADVANCE)

# With g[s] = h[3072 - s] the cascade is a pure delay of one prototype length. The vectors use
# this value, and a test compares it with the package's CASCADE_DELAY.
CASCADE_DELAY = PROTOTYPE_LENGTH
