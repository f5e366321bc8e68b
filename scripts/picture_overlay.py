#!/usr/bin/env python3
"""Bump pads and sensor ring over the layout picture"""

import argparse
import sys
import tomllib

import klayout.lay as lay


def parse_color(text):
    text = text.lstrip("#")
    if len(text) != 6:
        raise ValueError(f"colour {text} is not #rrggbb")
    return 0xFF000000 | int(text, 16)


class Picture:
    def __init__(self, path, area):
        self.buffer = lay.PixelBuffer.read_png(path)
        self.width = self.buffer.width()
        self.height = self.buffer.height()
        self.x0, self.y0, self.x1, self.y1 = area
        self.scale_x = self.width / (self.x1 - self.x0)
        self.scale_y = self.height / (self.y1 - self.y0)

    def pixels(self, box):
        # Map a box in microns to pixel columns and rows, row 0 at the top
        x0, y0, x1, y1 = box
        if x0 < self.x0 or x1 > self.x1 or y0 < self.y0 or y1 > self.y1:
            raise ValueError(f"box {box} lies outside the picture's area")
        column0 = round((x0 - self.x0) * self.scale_x)
        column1 = min(round((x1 - self.x0) * self.scale_x), self.width - 1)
        row0 = round((self.y1 - y1) * self.scale_y)
        row1 = min(round((self.y1 - y0) * self.scale_y), self.height - 1)
        return column0, row0, column1, row1

    def outline(self, box, color, edge):
        column0, row0, column1, row1 = self.pixels(box)
        for row in range(row0, row1 + 1):
            for column in range(column0, column1 + 1):
                if min(column - column0, column1 - column, row - row0, row1 - row) < edge:
                    self.buffer.set_pixel(column, row, color)

    def ring(self, outer, inner, color, pitch):
        # Hatch the band between the two boxes and outline both
        column0, row0, column1, row1 = self.pixels(outer)
        inner_column0, inner_row0, inner_column1, inner_row1 = self.pixels(inner)
        for row in range(row0, row1 + 1):
            for column in range(column0, column1 + 1):
                if inner_column0 < column < inner_column1 and inner_row0 < row < inner_row1:
                    continue
                outer_edge = column in (column0, column1) or row in (row0, row1)
                inner_edge = inner_column0 <= column <= inner_column1 and inner_row0 <= row <= inner_row1
                if outer_edge or inner_edge or (column + row) % pitch < 2:
                    self.buffer.set_pixel(column, row, color)

    def write(self, path):
        self.buffer.transparent = False
        self.buffer.write_png(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--image", required=True, help="picture to draw on, rewritten in place")
    parser.add_argument("--area", type=float, nargs=4, required=True, help="picture's area x0 y0 x1 y1 (um)")
    parser.add_argument("--bumps", required=True, help="bump sites of the top")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size (um)")
    parser.add_argument("--color", action="append", default=[], help="NET=#rrggbb for each bump net")
    parser.add_argument("--ring", type=float, nargs=8, help="outer and inner box of the sensor ring (um)")
    parser.add_argument("--ring-color", default="#ff9900")
    options = parser.parse_args()

    try:
        colors = {}
        for item in options.color:
            net, _, value = item.partition("=")
            colors[net] = parse_color(value)
        with open(options.bumps, "rb") as file:
            sources = tomllib.load(file).get("power", {}).get("sources", {})
        picture = Picture(options.image, options.area)
    except (OSError, RuntimeError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"picture_overlay: FAIL {error}")
        return 1
    if picture.width == 0 or picture.height == 0:
        print(f"picture_overlay: FAIL {options.image} is empty")
        return 1
    if not sources:
        print(f"picture_overlay: FAIL {options.bumps} lists no bumps")
        return 1

    try:
        if options.ring:
            picture.ring(options.ring[:4], options.ring[4:], parse_color(options.ring_color), 6)
            print("picture_overlay: sensor ring hatched")
        half = options.pad / 2
        for net, sites in sources.items():
            if net not in colors:
                print(f"picture_overlay: FAIL bump net {net} has no colour")
                return 1
            for _layer, x, y in sites:
                picture.outline((x - half, y - half, x + half, y + half), colors[net], 2)
            print(f"picture_overlay: {len(sites)} {net} pads drawn")
    except ValueError as error:
        print(f"picture_overlay: FAIL {error}")
        return 1

    picture.write(options.image)
    print(f"picture_overlay: {options.image} written, {picture.width} x {picture.height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
