#!/usr/bin/env python3
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import tdu_model as model


def main(arguments):
    if len(arguments) != 2:
        print("usage: perf_case.py CASE_FOLDER OUT_FOLDER", file=sys.stderr)
        return 2
    folder, out = arguments
    params, image, words = model.read_case(folder)
    stream, cycles = model.words_to_stream(words)
    split = model.split_stream(stream, cycles)
    coverage = model.Coverage(bool(params[5] & 2), params[6])
    os.makedirs(out, exist_ok=True)

    # SEGMENTS AND EXPECTED WALKER RECORDS
    index = []
    data = []
    records = []
    for segment in split.segments:
        walk = model.walk_segment(model.parse_segment(segment.data), image, segment.cut, coverage)
        padded = segment.data + bytes(-len(segment.data) % 16)
        index.append("%08x%08x%04x%04x%01x%07x" % (len(data), len(records), len(segment.data),
                                                  len(walk.records), int(segment.cut), walk.branches))
        for offset in range(0, len(padded), 16):
            data.append(padded[offset:offset + 16][::-1].hex())
        records += ["%016x" % value for value in walk.records]

    # IMAGE AS WHOLE LINES
    lines = []
    first_line = image.base // model.LINE_BYTES
    head = image.base - first_line * model.LINE_BYTES
    body = bytes(head) + image.data
    body += bytes(-len(body) % model.LINE_BYTES)
    for offset in range(0, len(body), model.LINE_BYTES):
        lines.append(body[offset:offset + model.LINE_BYTES][::-1].hex())

    model.write_hex(os.path.join(out, "perf_index.hex"), index)
    model.write_hex(os.path.join(out, "perf_words.hex"), data)
    model.write_hex(os.path.join(out, "perf_records.hex"), records)
    model.write_hex(os.path.join(out, "perf_image.hex"), lines)
    model.write_hex(os.path.join(out, "perf_cover.hex"), ["%016x" % value for value in coverage.words])
    model.write_hex(os.path.join(out, "perf_params.hex"),
                    ["%08x" % value for value in (len(index), first_line, len(lines), params[5], params[6])])
    print("%d segments, %d words, %d records, %d image lines from line %07x"
          % (len(index), len(data), len(records), len(lines), first_line))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
