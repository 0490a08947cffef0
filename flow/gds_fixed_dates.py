# ------------------------------------------------------------------------------
# gds_fixed_dates.py
# Stream file dates set to zero in place
# ------------------------------------------------------------------------------

import os
import struct
import sys

# The stream writer stamps the library and every cell with the hour of
# writing, so two builds of one commit would differ. Only the date fields of
# BGNLIB and BGNSTR are zeroed, as the writer does with its dates turned off;
# every other byte stays as written.
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

path = sys.argv[1]
with open(path, "rb") as stream:
    data = bytearray(stream.read())

position = 0
dates = 0
ended = False
while position + 4 <= len(data):
    size, kind = struct.unpack_from(">HH", data, position)
    if size < 4 or position + size > len(data):
        sys.exit(f"{path}: bad record at byte {position}")
    if kind in (BGNLIB, BGNSTR):
        if size != 28:
            sys.exit(f"{path}: date record of {size} bytes at byte {position}")
        data[position + 4:position + 28] = bytes(24)
        dates += 1
    position += size
    if kind == ENDLIB:
        ended = True
        break

# The writer pads the stream to whole blocks with zero bytes after ENDLIB
if not ended or any(data[position:]):
    sys.exit(f"{path}: no end of library, or data after it")

with open(path + ".partial", "wb") as stream:
    stream.write(data)
os.replace(path + ".partial", path)
print(f"{path}: {dates} date records set to zero")
