"""Draw the instance boxes of flow/picture_boxes.tcl as a small PNG: macros grey, cells coloured by unit."""
import struct
import sys
import zlib

import numpy

boxes, out = sys.argv[1], sys.argv[2]
colours = {
    "macro": (110, 110, 110), "u_ingress": (214, 96, 77), "u_rank_unit": (67, 147, 195),
    "u_level_store": (90, 174, 97), "u_delta_gen": (153, 112, 171), "u_phy_tx": (224, 130, 20),
    "u_sweep": (191, 129, 45), "u_reg_block": (140, 81, 10), "u_ctl_port": (53, 151, 143),
}
other = (190, 190, 190)
rows = [line.split() for line in open(boxes)]
width_um, height_um = float(rows[0][3]), float(rows[0][4])
scale = 1000 / width_um
image = numpy.full((int(height_um * scale) + 1, 1001, 3), 255, numpy.uint8)
for group, *corners in sorted(rows[1:], key=lambda row: row[0] != "macro"):
    x0, y0, x1, y1 = (float(value) * scale for value in corners)
    top, bottom = image.shape[0] - int(y1) - 1, image.shape[0] - int(y0)
    image[max(top, 0):bottom, int(x0):max(int(x1), int(x0) + 1)] = colours.get(group, other)
raw = b"".join(b"\x00" + row.tobytes() for row in image)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(out, "wb").write(png)
