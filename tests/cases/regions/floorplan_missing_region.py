# Copy regions without the third copy
import re

REGIONS = {
    0: (4, 35, 122, 42),
    1: (4, 47, 122, 54),
}
HOLE_COLUMNS = (40, 100)
HOLE_ROWS = (2, 5)
COPY_NAME = re.compile(r"(?:^|\.)g_copy\[(\d)\]\.control\.")
