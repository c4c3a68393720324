"""Clock tree picture: draws the edges that scripts/clock_tree_image.tcl
wrote (driver to load, as straight flylines, not the routed wires) over
the core and macro outlines, coloured by the driver's level, into a PNG.

Colours: black for the root and trunk (root buffer, P1, P2); red for the
hub (hub groups, branch drivers, the clock mux's driver); orange for branch
repeaters; purple for T; blue for R; green for clock gates and the
buffers behind them; brown for padding cells; teal for C buffers to their
pins; magenta for the clock mux; grey for any other driver (a tree cell
that the designed tree does not name).

Usage: python3 scripts/clock_tree_image.py DATA IMAGE.png
"""
import struct
import sys
import zlib

WIDTH = 1600
COLOURS = [
    ("ctree_d_", (150, 90, 40)), ("ctree_gb_", (0, 140, 0)),
    ("ctree_c_", (0, 150, 150)), ("ctree_mc_", (0, 150, 150)),
    ("ctree_g_", (0, 150, 150)), ("ctree_mg_", (0, 150, 150)),
    ("ctree_r_", (30, 60, 220)), ("ctree_mr_", (30, 60, 220)),
    ("ctree_t_", (140, 40, 170)), ("ctree_b_", (240, 140, 0)),
    ("ctree_h_", (220, 0, 0)), ("ctree_q_", (220, 0, 0)), ("ctree_m_", (220, 0, 0)),
    ("ctree_p_", (0, 0, 0)), ("ctree_s_", (0, 0, 0)), ("clk_root_buffer", (0, 0, 0)), ("port", (0, 0, 0)),
]
# Drawn in this order, so that the upper levels lie on top.
ORDER = [(0, 150, 150), (128, 128, 128), (150, 90, 40), (30, 60, 220), (0, 140, 0), (255, 0, 255),
         (140, 40, 170), (240, 140, 0), (220, 0, 0), (0, 0, 0)]
WIDTHS = {(0, 150, 150): 1, (128, 128, 128): 1, (150, 90, 40): 2, (30, 60, 220): 2, (0, 140, 0): 2,
          (255, 0, 255): 2, (140, 40, 170): 2, (240, 140, 0): 3, (220, 0, 0): 3, (0, 0, 0): 4}


def colour(master, name):
    if "sdlclkp" in master:
        return (0, 140, 0)
    if "mux2" in master:
        return (255, 0, 255)
    for prefix, rgb in COLOURS:
        if name.startswith(prefix):
            return rgb
    return (128, 128, 128)


def main(data, image):
    core = None
    macros = []
    edges = []
    with open(data) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "core":
                core = [float(v) for v in parts[1:5]]
            elif parts[0] == "macro":
                macros.append([float(v) for v in parts[1:5]])
            elif parts[0] == "edge":
                master, name = parts[1], parts[2]
                edges.append((colour(master, name), [float(v) for v in parts[3:7]]))
            else:
                raise SystemExit(f"clock_tree_image: unread line: {line.strip()}")
    if core is None or not edges:
        raise SystemExit("clock_tree_image: no core outline or no edge in the data")
    x0, y0, x1, y1 = core
    margin = 10.0
    scale = (WIDTH - 2 * margin) / (x1 - x0)
    height = int((y1 - y0) * scale + 2 * margin)
    pixels = bytearray([255]) * (WIDTH * height * 3)

    def point(x, y):
        return (int(margin + (x - x0) * scale), int(height - margin - (y - y0) * scale))

    def plot(px, py, rgb, width):
        for dx in range(-(width // 2), width - width // 2):
            for dy in range(-(width // 2), width - width // 2):
                qx, qy = px + dx, py + dy
                if 0 <= qx < WIDTH and 0 <= qy < height:
                    offset = (qy * WIDTH + qx) * 3
                    pixels[offset:offset + 3] = bytes(rgb)

    def line(a, b, rgb, width):
        (ax, ay), (bx, by) = point(*a), point(*b)
        steps = max(abs(bx - ax), abs(by - ay), 1)
        for i in range(steps + 1):
            plot(ax + (bx - ax) * i // steps, ay + (by - ay) * i // steps, rgb, width)

    def rect(box, rgb, fill=None):
        bx0, by0, bx1, by1 = box
        if fill:
            (px0, py1), (px1, py0) = point(bx0, by0), point(bx1, by1)
            for py in range(max(py0, 0), min(py1, height)):
                for px in range(max(px0, 0), min(px1, WIDTH)):
                    offset = (py * WIDTH + px) * 3
                    pixels[offset:offset + 3] = bytes(fill)
        for a, b in (((bx0, by0), (bx1, by0)), ((bx1, by0), (bx1, by1)),
                     ((bx1, by1), (bx0, by1)), ((bx0, by1), (bx0, by0))):
            line(a, b, rgb, 2)

    rect(core, (0, 0, 0))
    for box in macros:
        rect(box, (90, 90, 90), fill=(225, 225, 225))
    for rgb in ORDER:
        for edge_rgb, (ax, ay, bx, by) in edges:
            if edge_rgb == rgb:
                line((ax, ay), (bx, by), rgb, WIDTHS[rgb])

    raw = b"".join(b"\x00" + bytes(pixels[row * WIDTH * 3:(row + 1) * WIDTH * 3]) for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(image, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"clock_tree_image: {len(edges)} edges, {len(macros)} macros drawn to {image}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
