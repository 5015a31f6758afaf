"""Picture halving"""

import struct
import sys
import zlib

import numpy


def read_png(path):
    with open(path, "rb") as file:
        data = file.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path} is no PNG file")
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
            if depth != 8 or colour not in (2, 6) or interlace:
                raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
            channels = 3 if colour == 2 else 4
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for y in range(height):
        kind = rows[y, 0]
        line = rows[y, 1:].astype(numpy.int32)
        if kind == 1:
            line = line.reshape(width, channels)
            line = (numpy.cumsum(line, axis=0) % 256).reshape(stride)
        elif kind == 2:
            line = (line + previous) % 256
        elif kind in (3, 4):
            out = numpy.zeros(stride, dtype=numpy.int32)
            for x in range(stride):
                left = out[x - channels] if x >= channels else 0
                up = previous[x]
                if kind == 3:
                    out[x] = (line[x] + (left + up) // 2) % 256
                else:
                    corner = previous[x - channels] if x >= channels else 0
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    choice = (left, up, corner)[distances.index(min(distances))]
                    out[x] = (line[x] + choice) % 256
            line = out
        image[y] = line
        previous = line
    return image.reshape(height, width, channels)[:, :, :3]


def write_png(path, image, software="flow/scripts/picture.tcl, halved by flow/scripts/shrink_png.py"):
    height, width, _ = image.shape
    rows = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    rows[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"tEXt", b"Software\0" + software.encode()))
        file.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        file.write(chunk(b"IEND", b""))


def halve(picture):
    height, width = (picture.shape[0] // 2) * 2, (picture.shape[1] // 2) * 2
    picture = picture[:height, :width]
    small = picture.reshape(height // 2, 2, width // 2, 2, 3).mean(axis=(1, 3))
    return numpy.round(small).astype(numpy.uint8)


# Average each 2 x 2 block of pixels
if __name__ == "__main__":
    source, target = sys.argv[1:3]
    small = halve(read_png(source))
    write_png(target, small)
    print(f"wrote {target}, {small.shape[1]} x {small.shape[0]} pixels")
