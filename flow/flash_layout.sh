#!/bin/sh
# Configuration flash image with golden and update bitstreams
set -e

if [ $# -ne 3 ]; then
  echo "usage: $0 golden.bit update.bit flash.bin"
  exit 1
fi
golden=$1
update=$2
image=$3

for file in "$golden" "$update"; do
  if [ ! -f "$file" ]; then
    echo "flash_layout: $file not found"
    exit 1
  fi
done

# assemble the multiboot image, golden at 0x000000 pointing at the update at 0x400000
echo "flash_layout: golden $golden at 0x000000, update $update at 0x400000"
ecpmulti --flashsize 128 --input "$golden" --input "$update" --address 0x400000 --output "$image" > "$image.log" 2>&1 || {
  tail -3 "$image.log"
  echo "flash_layout: ecpmulti failed"
  exit 1
}

# cut both bitstreams out of the image, each behind its 256 bytes of padding
python3 - "$image" <<'SPLIT'
import sys
data = open(sys.argv[1], "rb").read()
open(sys.argv[1] + ".golden.bit", "wb").write(data[0x100:0x400000])
open(sys.argv[1] + ".update.bit", "wb").write(data[0x400100:])
SPLIT

# decode both bitstreams again
for part in golden update; do
  ecpunpack "$image.$part.bit" "$image.$part.config" > "$image.$part.log" 2>&1 || {
    tail -2 "$image.$part.log"
    echo "flash_layout: the $part image does not decode"
    exit 1
  }
done

# check the padding, the end of the golden image and both boot pointers
python3 - "$image" <<'CHECK'
import re, sys
path = sys.argv[1]
data = open(path, "rb").read()
failures = []
for start in (0x000000, 0x400000):
    if data[start:start + 0x100] != b"\xff" * 0x100:
        failures.append(f"no 256 bytes of padding at 0x{start:06x}")
    if data[start + 0x100:start + 0x102] != b"\xff\x00":
        failures.append(f"no bitstream header at 0x{start + 0x100:06x}")
golden_end = len(data[:0x400000].rstrip(b"\xff"))
update_end = len(data)
for part, expected in (("golden", 0x40), ("update", 0x00)):
    text = open(f"{path}.{part}.config").read()
    match = re.search(r"\.tile \S+:EFB1_PICB1\n(?:word: BOOTADDR ([01]+))?", text)
    if not match:
        failures.append(f"the {part} image has no EFB1_PICB1 tile")
        continue
    pointer = int(match.group(1), 2) if match.group(1) else 0
    print(f"flash_layout: {part} boot pointer 0x{pointer << 16:06x}")
    if pointer != expected:
        failures.append(f"the {part} image boots next from 0x{pointer << 16:06x}, expected 0x{expected << 16:06x}")
print(f"flash_layout: golden 0x000100 to 0x{golden_end:06x}, {0x400000 - golden_end} bytes below the update region")
print(f"flash_layout: update 0x400100 to 0x{update_end:06x}, {0x1000000 - update_end} bytes below the end of the flash")
if update_end > 0x1000000:
    failures.append("the update image runs past the 16 MB flash")
for text in failures:
    print("flash_layout: " + text)
sys.exit(1 if failures else 0)
CHECK
echo "flash_layout: $image written and checked"
