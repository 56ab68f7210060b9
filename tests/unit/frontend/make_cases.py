#!/usr/bin/env python3
"""Imager cases for the front end unit testbench, from the reference model."""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ora_model  # noqa: E402

STATUS_CODES = {"ok": 0, "short_frame": 3, "short_line": 4}


def random_frame(generator, width, height):
    return [[generator.randrange(4096) for _ in range(width)] for _ in range(height)]


def padded_width(config):
    last_column, _ = config.region(ora_model.GRID - 1, ora_model.GRID - 1)
    width = last_column + config.roi_w
    return width + (-width % 4)


def frame_beats(frame, next_frame_start=False):
    beats = []
    for line_index, line in enumerate(frame):
        assert len(line) % 4 == 0
        count = len(line) // 4
        for beat in range(count):
            data = 0
            for pixel in range(4):
                data |= line[4 * beat + pixel] << (12 * pixel)
            sof = int(line_index == 0 and beat == 0)
            eol = int(beat == count - 1)
            beats.append((sof << 49) | (eol << 48) | data)
    if next_frame_start:
        beats.append((1 << 49) | (1 << 48))
    return beats


def make_cases(generator):
    cases = []

    # Random pixels at the reset geometry, with spare lines and columns
    config = ora_model.ImagerConfig(0, 0, 16, 8, 2, 2)
    width, height = config.frame_size()
    cases.append((config, random_frame(generator, width + 8, height + 3), None, False))

    # Pitches below their limits and the largest region
    config = ora_model.ImagerConfig(1, 2, 3, 2, 4, 4)
    width, height = config.frame_size()
    cases.append((config, random_frame(generator, width, height), None, False))

    # Single-pixel regions at an odd origin
    config = ora_model.ImagerConfig(13, 5, 9, 3, 1, 1)
    width, height = config.frame_size()
    cases.append((config, random_frame(generator, width, height + 1), None, False))

    # Lit and dark sites from a random map
    config = ora_model.ImagerConfig(6, 3, 10, 6, 3, 3)
    occupancy = [generator.getrandbits(32) for _ in range(ora_model.GRID)]
    frame = ora_model.frame_from_map(occupancy, config, lit=3500, dark=200, background=50)
    thresholds = [9 * 1800] * ora_model.SITES
    cases.append((config, frame, thresholds, False))

    # A region line one beat too short
    config = ora_model.ImagerConfig(2, 1, 6, 4, 2, 2)
    width, height = config.frame_size()
    frame = random_frame(generator, width, height)
    _, line = config.region(17, 0)
    frame[line + 1] = frame[line + 1][:width - 4]
    cases.append((config, frame, None, False))

    # Too few lines, ended by the next frame's first beat
    config = ora_model.ImagerConfig(0, 4, 5, 3, 2, 2)
    width, height = config.frame_size()
    cases.append((config, random_frame(generator, width, height - 1), None, True))
    return cases


def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    generator = random.Random(2024)
    for index, (config, frame, thresholds, next_frame) in enumerate(make_cases(generator)):
        if thresholds is None:
            full_scale = ora_model.PIXEL_MAX * config.roi_w * config.roi_h
            thresholds = [generator.randrange(full_scale + 2) for _ in range(ora_model.SITES)]
        result = ora_model.image(frame, config, thresholds)
        beats = frame_beats(frame, next_frame)
        sums = result.sums if result.sums else [0] * ora_model.SITES
        occupancy = result.occupancy if result.occupancy else [0] * ora_model.GRID
        header = [0x0F0E0001, config.x0, config.y0, config.pitch_x, config.pitch_y, config.roi_w, config.roi_h,
                  len(beats)] + [0] * 8
        name = os.path.join(directory, f"case{index}")
        write_words(name + ".head", header, 8)
        write_words(name + ".beats", beats, 16)
        write_words(name + ".thr", thresholds, 8)
        write_words(name + ".expect", sums + occupancy + [STATUS_CODES[result.status]], 8)
        print(f"case {index}: {len(beats)} beats, model status {result.status}")


if __name__ == "__main__":
    main()
