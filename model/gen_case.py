#!/usr/bin/env python3
"""Writes the directed case that the testbench reads in its case run."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rae_ref import (MASK64, OP_ADD, OP_AND, OP_EMPTY, OP_OR, OP_SMAX, OP_SMIN, OP_SWAP,  # noqa: E402
                     OP_UMAX, OP_UMIN, OP_XOR, RaeModel, Record, pack_batch, pack_flit, slice_of)

KIND_INITIAL = 0x01
KIND_FLIT = 0x02
KIND_WORD = 0x03
KIND_REPLY = 0x04
KIND_END = 0xFF

EDGES = [0, 1, MASK64, 1 << 63, (1 << 63) - 1, 0x8000000000000001, 0xFFFFFFFF, 0x100000000]


def entry(kind, aux=0, flags=0, data=0):
    return f"{kind:02x}{aux:04x}{flags:02x}{data:0128x}"


def initial_value(address):
    mixed = (address * 0x9E3779B97F4A7C15) & MASK64
    mixed ^= mixed >> 29
    if mixed & 0xF < len(EDGES):
        return EDGES[mixed & 0xF]
    return (mixed * 0xBF58476D1CE4E5B9) & MASK64


def pages_on_every_slice(start):
    pages = {}
    page = start
    while len(pages) < 6:
        pages.setdefault(slice_of(page), page)
        page += 0x1011
    return [pages[index] for index in range(6)]


def build_batches():
    pages = pages_on_every_slice(0x0345000)
    batches = []

    # Every opcode on edge values
    records = []
    slot = 0
    for opcode in (OP_ADD, OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX, OP_SWAP, OP_AND, OP_OR, OP_XOR):
        for operand in EDGES:
            records.append(Record(page=pages[opcode % 6], word=8 * opcode + EDGES.index(operand) % 8,
                                  opcode=opcode, operand=operand, fetch=slot < 32, slot=slot % 32))
            slot += 1
    batches.append(records)

    # Fetch order within a batch
    batches.append([Record(page=pages[0], word=300, opcode=OP_ADD, operand=3, fetch=1, slot=slot)
                    for slot in range(8)])

    # Hot word in one-flit batches
    for tag in range(4):
        batches.append([Record(page=pages[1], word=301, opcode=OP_ADD, operand=1, fetch=1, slot=index)
                        for index in range(4)])

    # Malformed records
    batches.append([
        Record(page=pages[2], word=302, opcode=OP_ADD, operand=1, reserved=0x100),
        Record(page=pages[2], word=302, opcode=10, operand=1),
        Record(page=pages[2], word=302, opcode=15, operand=1, fetch=1, slot=5),
        Record(page=pages[2], word=302, opcode=OP_EMPTY, fetch=1, slot=6),
        Record(page=pages[2], word=302, opcode=OP_ADD, operand=2, fetch=1, slot=5),
        Record(page=pages[2], word=303, opcode=OP_SWAP, operand=9, fetch=1, slot=5),
        Record(page=pages[2], word=303, opcode=OP_XOR, operand=0xF0, fetch=1, slot=6),
    ])

    # Highest slot and header alone
    batches.append([Record(page=pages[3], word=304, opcode=OP_UMAX, operand=5, fetch=1, slot=31)])
    batches.append([Record(page=pages[3], word=305 + index, opcode=OP_OR, operand=1 << index)
                    for index in range(5)])

    # Page of 33 records
    batches.append([Record(page=pages[4], word=(index * 37) % 512, opcode=OP_ADD, operand=index + 1,
                           fetch=index % 4 == 0, slot=index // 4) for index in range(33)])

    return batches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join("tests", "cases", "directed.hex"))
    args = parser.parse_args()

    model = RaeModel(initial=initial_value)
    batches = build_batches()
    packets = [pack_batch(records) for records in batches]

    # Overlength batch
    pages = pages_on_every_slice(0x0345000)
    overlength_flit = pack_flit([Record(page=pages[5], word=306, opcode=OP_ADD, operand=1)])
    packets.append([overlength_flit] * 66)

    lines = ["// kind aux flags data: 01 initial word, 02 receive flit, 03 final word, 04 reply flit, ff end"]
    touched = set()
    for flits in packets:
        for flit in flits:
            for index in range(4):
                record = Record.decode((flit >> (128 * index)) & ((1 << 128) - 1))
                if record.opcode != OP_EMPTY:
                    touched.add(record.line_address)

    # Initial memory
    for line in sorted(touched):
        for word in range(8):
            address = line + 8 * word
            lines.append(entry(KIND_INITIAL, data=address << 64 | initial_value(address)))

    # Receive stream
    for tag, flits in enumerate(packets, start=0x100):
        model.batch(tag, flits)
        for index, flit in enumerate(flits):
            lines.append(entry(KIND_FLIT, aux=tag, flags=int(index == len(flits) - 1), data=flit))

    # Expected words and replies
    for line in sorted(touched):
        for word in range(8):
            address = line + 8 * word
            lines.append(entry(KIND_WORD, data=address << 64 | model.read(address)))
    for tag, flits in model.replies.items():
        for index, flit in enumerate(flits):
            lines.append(entry(KIND_REPLY, aux=tag, flags=int(index == len(flits) - 1), data=flit))
    lines.append(entry(KIND_END))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
