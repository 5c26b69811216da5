# Droop map picture

from layout_picture import write_png

WIDTH = 1400
TILE_WIDTH = 100
MARGIN = 20
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
TILE_EDGE = (120, 120, 120)
MACRO = (150, 200, 255)
TEXT = (0, 0, 0)
LEGEND_HEIGHT = 48

# Glyphs of 5 x 7 dots, one string of five for each line
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "y": ["00000", "00000", "10001", "10001", "01111", "00001", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    " ": ["00000"] * 7,
}


# Green at no droop, yellow at half the budget, red at the budget and beyond
def shade(ratio):
    stops = [(0.0, (70, 170, 90)), (0.5, (235, 215, 80)), (1.0, (230, 60, 40)), (2.0, (130, 0, 0))]
    ratio = max(0.0, ratio)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = (y * self.width + x) * 3
            self.pixels[offset:offset + 3] = bytes(colour)

    def fill(self, left, top, right, bottom, colour):
        for y in range(max(0, top), min(self.height, bottom + 1)):
            offset = (y * self.width + max(0, left)) * 3
            count = min(self.width, right + 1) - max(0, left)
            if count > 0:
                self.pixels[offset:offset + 3 * count] = bytes(colour) * count

    def frame(self, left, top, right, bottom, colour, thickness=1):
        for step in range(thickness):
            self.fill(left + step, top + step, right - step, top + step, colour)
            self.fill(left + step, bottom - step, right - step, bottom - step, colour)
            self.fill(left + step, top + step, left + step, bottom - step, colour)
            self.fill(right - step, top + step, right - step, bottom - step, colour)

    def text(self, x, y, words, colour, scale):
        for character in words:
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for row, line in enumerate(glyph):
                for column, bit in enumerate(line):
                    if bit == "1":
                        self.fill(x + column * scale, y + row * scale, x + (column + 1) * scale - 1,
                                  y + (row + 1) * scale - 1, colour)
            x += 6 * scale

    def text_width(self, words, scale):
        return len(words) * 6 * scale - scale


def draw(path, grid, results, budget, macros, limit=None):
    width = max(WIDTH, grid.columns * TILE_WIDTH + 2 * MARGIN)
    scale = (width - 2 * MARGIN) / (grid.x1 - grid.x0)
    map_height = int((grid.y1 - grid.y0) * scale) + 2 * MARGIN
    height = map_height + LEGEND_HEIGHT
    canvas = Canvas(width, height)

    def point(x, y):
        return MARGIN + round((x - grid.x0) * scale), map_height - 1 - MARGIN - round((y - grid.y0) * scale)

    # Shade the tiles, then outline the macros and the core
    for result in results:
        left, bottom = point(result["box"][0], result["box"][1])
        right, top = point(result["box"][2], result["box"][3])
        canvas.fill(left, top, right, bottom, shade(result["droop"] / budget))
        canvas.frame(left, top, right, bottom, TILE_EDGE)
    for box in macros:
        left, bottom = point(box[0], box[1])
        right, top = point(box[2], box[3])
        canvas.frame(left, top, right, bottom, MACRO, 2)
    left, bottom = point(grid.x0, grid.y0)
    right, top = point(grid.x1, grid.y1)
    canvas.frame(left, top, right, bottom, OUTLINE, 2)

    # Frame every tile above the margin line
    if limit is not None:
        for result in results:
            if result["droop"] > limit:
                left, bottom = point(result["box"][0], result["box"][1])
                right, top = point(result["box"][2], result["box"][3])
                canvas.frame(left, top, right, bottom, OUTLINE, 4)

    # Draw the colour scale in mV with the margin line and the budget
    full = 1.25 * budget
    bar_top = map_height + 4
    bar_bottom = bar_top + 16
    for x in range(MARGIN, width - MARGIN):
        canvas.fill(x, bar_top, x, bar_bottom, shade((x - MARGIN) / (width - 2 * MARGIN) * full / budget))
    canvas.frame(MARGIN, bar_top, width - MARGIN - 1, bar_bottom, OUTLINE)
    marks = [(0.0, 1), (budget, 3)] + ([(limit, 3)] if limit is not None else [])
    for value, thickness in marks:
        x = MARGIN + round(value / full * (width - 2 * MARGIN - 1))
        canvas.fill(x - thickness // 2, bar_top - 3, x + thickness // 2, bar_bottom + 3, OUTLINE)
        words = f"{value * 1e3:.1f} mV"
        canvas.text(min(max(MARGIN, x - canvas.text_width(words, 2) // 2), width - MARGIN - canvas.text_width(words, 2)),
                    bar_bottom + 7, words, TEXT, 2)

    # Write the tile name and its droop in mV in the middle of each tile, as large as the narrowest tile allows
    texts = [(result, [result["tile"], f"{result['droop'] * 1e3:.1f}"]) for result in results]
    longest = max(len(words) for _, lines in texts for words in lines)
    tile_pixels = min(grid.width, grid.height) * scale
    size = max(1, min(4, int((tile_pixels - 8) // (6 * longest))))
    for result, lines in texts:
        left, bottom = point(result["box"][0], result["box"][1])
        right, top = point(result["box"][2], result["box"][3])
        colour = shade(result["droop"] / budget)
        ink = TEXT if sum(colour) > 360 else BACKGROUND
        y = (top + bottom) // 2 - (len(lines) * 9 * size) // 2
        for words in lines:
            canvas.text((left + right) // 2 - canvas.text_width(words, size) // 2, y, words, ink, size)
            y += 9 * size
    write_png(path, width, height, canvas.pixels)
