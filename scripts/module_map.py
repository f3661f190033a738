"""Module map of placed databases, side by side, as a PNG.

Each input is a listing from scripts/module_map.tcl. Cells are coloured by
their top module (the output FIFO by its submodule), blocks and macros are
grey, ports white; taps and fill are left out. The colours are given in a
legend on standard output, with each module's cell count in the window.

Usage: python3 scripts/module_map.py OUT.png X0,Y0,X1,Y1 PIXELS_PER_UM LISTING...
"""
import struct
import sys
import zlib

import numpy

PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
           (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
           (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
           (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128),
           (255, 128, 128), (96, 96, 255), (200, 200, 200), (0, 90, 40)]


def module(name):
    parts = name.split('/')
    if len(parts) == 1:
        return 'top'
    if parts[0] == 'u_output_fifo' and len(parts) > 2:
        return parts[0] + '/' + parts[1]
    return parts[0]


def draw(path, window, scale, colors):
    x0, y0, x1, y1 = window
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    image = numpy.zeros((height, width, 3), numpy.uint8)
    counts = {}
    for line in open(path):
        fields = line.split()
        if fields[0] == 'core':
            continue
        if len(fields) != 7 or fields[0] not in 'CBP':
            raise SystemExit(f"module_map: unparsed line in {path}: {line.strip()}")
        kind, name, master = fields[0], fields[1], fields[6]
        a, b, c, d = (int(v) / 1000 for v in fields[2:6])
        if kind == 'B':
            color = (60, 60, 60)
        elif kind == 'P':
            color = (255, 255, 255)
        else:
            if master.startswith(('TAPCELL', 'FILL', 'DECAP')):
                continue
            key = module(name)
            colors.setdefault(key, PALETTE[len(colors) % len(PALETTE)])
            color = colors[key]
            if x0 <= (a + c) / 2 <= x1 and y0 <= (b + d) / 2 <= y1:
                counts[key] = counts.get(key, 0) + 1
        left, right = max(int((a - x0) * scale), 0), min(int((c - x0) * scale) + 1, width)
        low, high = max(int((b - y0) * scale), 0), min(int((d - y0) * scale) + 1, height)
        if left < right and low < high:
            image[height - high:height - low, left:right] = color
    return image, counts


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack('>I', len(data)) + tag + data + struct.pack('>I', zlib.crc32(tag + data) & 0xffffffff)
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0))
                     + chunk(b'IDAT', zlib.compress(raw, 6)) + chunk(b'IEND', b''))


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    out, window, scale = sys.argv[1], [float(v) for v in sys.argv[2].split(',')], float(sys.argv[3])
    colors = {}
    images = []
    for index, path in enumerate(sys.argv[4:]):
        image, counts = draw(path, window, scale, colors)
        images.append(image)
        print(f"module_map: {path}: " + ', '.join(f"{k} {v}" for k, v in sorted(counts.items(), key=lambda kv: -kv[1])))
        if index < len(sys.argv) - 5:
            images.append(numpy.full((image.shape[0], 6, 3), 255, numpy.uint8))
    write_png(out, numpy.concatenate(images, axis=1))
    for key, color in colors.items():
        print(f"module_map: colour {key} rgb{color}")


if __name__ == '__main__':
    main()
