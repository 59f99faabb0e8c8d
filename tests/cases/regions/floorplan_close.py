# Copy regions one row too close
import re

REGIONS = {
    0: (4, 35, 122, 42),
    1: (4, 46, 122, 53),
    2: (4, 59, 122, 66),
}
HOLE_COLUMNS = (40, 100)
HOLE_ROWS = (2, 5)
COPY_NAME = re.compile(r"(?:^|\.)g_copy\[(\d)\]\.control\.")
