#!/usr/bin/env python3
"""Derive the line-store regions and slot tables and write rtl/eaw_store_pkg.sv.

With --check the package is compared with the committed file instead.
"""

import argparse
import pathlib
import sys

TABLE_TICKS = 64
MACRO_WORDS = 256

# rate shift: 0 is one sample a tick, 1 is 1/2, 2 is 1/4, 3 is 1/8
# channel: name, size in samples, rate shift, reader names, level-1 row buffer
STORES = [
    {
        "name": "L1F",
        "title": "level-1 forward lines",
        "sample_bits": 16,
        "macros": 2,
        "channels": [
            ("E1", 512, 0, ["E1"], True),
            ("O1", 512, 0, ["O1"], False),
            ("E2", 256, 1, ["E2"], False),
            ("O2", 256, 1, ["O2"], False),
            ("E3", 128, 2, ["E3"], False),
            ("O3", 128, 2, ["O3"], False),
            ("X1B", 224, 2, ["X1B"], False),
            ("X3", 32, 2, ["X3"], False),
        ],
    },
    {
        "name": "L1D",
        "title": "level-1 detail delay",
        "sample_bits": 16,
        "macros": 2,
        "channels": [
            ("HL1", 1024, 1, ["HL1"], False),
            ("HH1", 1024, 1, ["HH1_INV", "HH1_FWD"], False),
        ],
    },
    {
        "name": "L1I",
        "title": "level-1 inverse lines",
        "sample_bits": 16,
        "macros": 2,
        "channels": [
            ("LH1", 1024, 1, ["LH1_INV", "LH1_FWD"], False),
            ("P1", 512, 0, ["P1"], False),
            ("R1", 512, 0, ["R1_REPLAY", "R1_NEXT"], True),
        ],
    },
    {
        "name": "L23",
        "title": "level-2 and level-3 lines",
        "sample_bits": 16,
        "macros": 2,
        "channels": [
            ("HL2", 256, 2, ["HL2"], False),
            ("LH2", 256, 2, ["LH2_INV", "LH2_FWD"], False),
            ("HH2", 256, 2, ["HH2_INV", "HH2_FWD"], False),
            ("F3", 128, 2, ["F3"], False),
            ("P2", 256, 1, ["P2"], False),
            ("P3", 128, 2, ["P3"], False),
            ("R2", 256, 1, ["R2_REPLAY", "R2_NEXT"], False),
            ("R3", 128, 2, ["R3_REPLAY", "R3_NEXT"], False),
            ("Z3", 128, 2, ["Z3"], False),
            ("X1A", 256, 2, ["X1A"], False),
        ],
    },
    {
        "name": "WT",
        "title": "weight lines",
        "sample_bits": 8,
        "macros": 1,
        "channels": [
            ("WF1", 512, 0, ["WF1"], False),
            ("WI1", 512, 0, ["WI1"], False),
            ("WF2", 256, 1, ["WF2"], False),
            ("WI2", 256, 1, ["WI2"], False),
            ("WF3", 128, 2, ["WF3"], False),
            ("WI3", 128, 2, ["WI3"], False),
            ("X2", 256, 2, ["X2"], False),
        ],
    },
]


# Readers hold two words, each in the buffer of its macro. These reader
# phases fetch every word in time with two: each was chosen from the free
# phases by modelling the reader against the pop ticks of the top-level
# testbench and of differential runs at every stripe width, and the store
# asserts a pop without a sample in simulation. The readers in DEEP fetch
# in time at no free phase and keep a third word.
READER_PHASES = {
    "L1F": {"E3": 12},
    "L1D": {"HL1": 15, "HH1_INV": 3},
    "L1I": {"LH1_INV": 14, "P1": 5},
    "L23": {"HL2": 30, "LH2_INV": 31, "LH2_FWD": 15, "HH2_FWD": 19, "F3": 20, "R2_NEXT": 10,
            "R3_REPLAY": 27, "Z3": 21},
}
# queues of the forward's detail indices, placed in the slots left free
QUEUES = {"X1A", "X1B", "X2", "X3"}

DEEP = {
    "L1F": {"O1"},
    "L1I": {"LH1_FWD"},
    "L23": {"HH2_INV", "P2"},
    "WT": {"X2"},
}


class Port:
    def __init__(self, name, channel, rate, writer):
        self.name = name
        self.channel = channel
        self.rate = rate
        self.writer = writer
        self.phase = None


def lanes(store):
    return 64 // store["sample_bits"]


def period(store, rate):
    return lanes(store) << rate


def phases(store, port):
    """A phase is the first tick of the port's macro-0 slots, so it runs over
    two periods when the port alternates between two macros."""
    return period(store, port.rate) * store["macros"]


def claims(store, port, phase):
    """(tick, macro) pairs that a port holds in the table."""
    step = period(store, port.rate)
    return [(tick, ((tick - phase) // step) % store["macros"])
            for tick in range(phase % step, TABLE_TICKS, step)]


def assign_regions(store):
    """Regions are packed largest first, so every base is aligned to its size.
    The index queues follow in the words left over, a region whose size is
    no power of two last."""
    words = {name: size * store["sample_bits"] // 64 for name, size, *_ in store["channels"]}
    base = {}
    top = 0
    for name in sorted(words, key=lambda n: (n in QUEUES, words[n] & (words[n] - 1) != 0, -words[n])):
        base[name] = top
        top += words[name] // store["macros"]
    if top > MACRO_WORDS:
        sys.exit(f"{store['name']}: regions need {top} words of a macro, more than {MACRO_WORDS}")
    return words, base, top


def assign_phases(store):
    """Ports of one rate share a residue class of the tick count modulo their
    period. Two ports on opposite macros can share a class, and a class with
    one port in it serves no slower port, because that port would need the
    same macro at every other slot. Classes are therefore filled in pairs,
    a writer with a reader so that a tick carries at most one write, and the
    classes left over are split for the next rate."""
    macros = store["macros"]
    ports = []
    queues = []
    for index, (name, _, rate, readers, _) in enumerate(store["channels"]):
        target = queues if name in QUEUES else ports
        target.append(Port(f"{name} write", index, rate, True))
        for reader in readers:
            target.append(Port(f"{reader} read", index, rate, False))

    free = list(range(lanes(store)))
    modulus = lanes(store)
    for rate in sorted({p.rate for p in ports}):
        step = period(store, rate)
        free = sorted(r + k * modulus for r in free for k in range(step // modulus))
        modulus = step
        here = [p for p in ports if p.rate == rate]
        writers = [p for p in here if p.writer]
        readers = [p for p in here if not p.writer]

        # a row buffer's writer takes the class after its last reader, with
        # the same macro first, so a replacing write falls one tick after
        # its read in the table
        linked = []
        for index, (*_, row) in enumerate(store["channels"]):
            writer = next((p for p in writers if p.channel == index), None)
            if row and writer is not None:
                last = [p for p in readers if p.channel == index][-1]
                writers.remove(writer)
                readers.remove(last)
                linked.append((last, writer))

        groups = []
        for reader, writer in linked:
            first = [reader]
            second = [writer]
            if macros > 1:
                partner = writers.pop(0) if writers else (readers.pop(0) if readers else None)
                if partner:
                    first.append(partner)
                if readers:
                    second.append(readers.pop(0))
            groups.append((first, second))
        while writers or readers:
            group = [writers.pop(0)] if writers else [readers.pop(0)]
            if macros > 1 and readers:
                group.append(readers.pop(0))
            groups.append((group,))

        # the level-1 row buffers' last readers keep one word ahead, so their
        # phases must fall just before the units' pops; these were found by
        # running the top-level testbench with each free phase
        PREFERRED = {"E1 read": 6, "R1_NEXT read": 3}
        for placed in groups:
            flip = 0
            if len(placed) == 2:
                pref = PREFERRED.get(placed[0][0].name)
                if pref is not None and pref % step in free and (pref + 1) % step in free:
                    start = pref % step
                    flip = pref // step
                else:
                    start = next((r for r in free if (r + 1) % step in free), None)
                wanted = None if start is None else [start, (start + 1) % step]
            else:
                wanted = free[:1]
            if not wanted or len(wanted) < len(placed):
                sys.exit(f"{store['name']}: no slot table fits at period {step}")
            for gi, (residue, group) in enumerate(zip(wanted, placed)):
                free.remove(residue)
                for order, port in enumerate(group):
                    o = order ^ flip
                    if gi == 1 and residue < wanted[0]: o = order ^ (1 - flip) if flip else order ^ 1
                    port.phase = residue + o * step

    for port in ports:
        if not port.writer:
            phase = READER_PHASES.get(store["name"], {}).get(port.name.removesuffix(" read"))
            if phase is not None:
                port.phase = phase

    # index queues take the first free phases once the others are placed
    taken = {pair for port in ports for pair in claims(store, port, port.phase)}
    written = {tick for port in ports if port.writer for tick, _ in claims(store, port, port.phase)}
    for port in queues:
        for phase in range(phases(store, port)):
            pairs = claims(store, port, phase)
            if any(pair in taken for pair in pairs):
                continue
            if port.writer and macros > 1 and any(tick in written for tick, _ in pairs):
                continue
            port.phase = phase
            taken.update(pairs)
            if port.writer:
                written.update(tick for tick, _ in pairs)
            break
        else:
            sys.exit(f"{store['name']}: no free phase for {port.name}")
    return sorted(ports + queues, key=lambda port: (port.channel, not port.writer))


def verify(store, ports):
    seen = {}
    writes = [0] * TABLE_TICKS
    for port in ports:
        for tick, macro in claims(store, port, port.phase):
            if (tick, macro) in seen:
                sys.exit(f"{store['name']}: {port.name} and {seen[(tick, macro)]} share macro {macro} at tick {tick}")
            seen[(tick, macro)] = port.name
            writes[tick] += port.writer
    if store["macros"] > 1 and max(writes) > 1:
        sys.exit(f"{store['name']}: two writes in one tick")
    return seen


def vector(values, width=16):
    body = ", ".join(f"{width}'d{v}" for v in reversed(values))
    return f"{{{body}}}"


def package():
    lines = [
        "// generated by scripts/store_tables.py, do not edit",
        "package eaw_store_pkg;",
        "",
        "  // vectors hold one 16-bit field a channel or reader, index 0 in the lowest bits",
    ]
    report = []
    for store in STORES:
        prefix = store["name"]
        channels = store["channels"]
        words, base, used = assign_regions(store)
        ports = assign_phases(store)
        seen = verify(store, ports)
        writers = [p for p in ports if p.writer]
        readers = [p for p in ports if not p.writer]
        reader_names = [r for *_, names, _ in channels for r in names]

        lines.append("")
        lines.append(f"  // {store['title']}")
        lines.append(f"  localparam int {prefix}_CHANNELS = {len(channels)};")
        lines.append(f"  localparam int {prefix}_READERS = {len(readers)};")
        for index, (name, *_) in enumerate(channels):
            lines.append(f"  localparam int {prefix}_{name} = {index};")
        for index, name in enumerate(reader_names):
            lines.append(f"  localparam int {prefix}_RD_{name} = {index};")
        order = ", ".join(name for name, *_ in reversed(channels))
        lines.append(f"  // channels {order}")
        lines.append(f"  localparam logic [{len(channels)}*16-1:0] {prefix}_CH_WORDS = "
                     f"{vector([words[n] for n, *_ in channels])};")
        lines.append(f"  localparam logic [{len(channels)}*16-1:0] {prefix}_CH_BASE = "
                     f"{vector([base[n] for n, *_ in channels])};")
        lines.append(f"  localparam logic [{len(channels)}*16-1:0] {prefix}_CH_ROW = "
                     f"{vector([int(c[4]) for c in channels])};")
        lines.append(f"  localparam logic [{len(channels)}*16-1:0] {prefix}_WR_RATE = "
                     f"{vector([p.rate for p in writers])};")
        lines.append(f"  localparam logic [{len(channels)}*16-1:0] {prefix}_WR_PHASE = "
                     f"{vector([p.phase for p in writers])};")
        order = ", ".join(reversed(reader_names))
        lines.append(f"  // readers {order}")
        lines.append(f"  localparam logic [{len(readers)}*16-1:0] {prefix}_RD_CHANNEL = "
                     f"{vector([p.channel for p in readers])};")
        lines.append(f"  localparam logic [{len(readers)}*16-1:0] {prefix}_RD_RATE = "
                     f"{vector([p.rate for p in readers])};")
        lines.append(f"  localparam logic [{len(readers)}*16-1:0] {prefix}_RD_PHASE = "
                     f"{vector([p.phase for p in readers])};")
        deep = "".join("1" if name in DEEP.get(prefix, set()) else "0" for name in reversed(reader_names))
        lines.append(f"  localparam logic [{len(readers)}-1:0] {prefix}_RD_DEEP = {len(readers)}'b{deep};")

        report.append(f"{prefix}: {used} of {MACRO_WORDS} words a macro, "
                      f"{len(seen)} of {TABLE_TICKS * store['macros']} slots")
        for port in ports:
            step = period(store, port.rate)
            report.append(f"  {port.name:16s} period {step:2d} phase {port.phase:2d}")
        for name, *_ in channels:
            size = words[name] // store["macros"]
            report.append(f"  region {name:4s} words {base[name]:3d} to {base[name] + size - 1:3d}")

    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n", "\n".join(report) + "\n"


def slot_table():
    lines = [
        ".. list-table:: Slot phases (readers of one channel in reader order, a",
        "   semicolon between channels)",
        "   :header-rows: 1",
        "",
        "   * - store",
        "     - channel",
        "     - period",
        "     - writer",
        "     - readers",
    ]
    for store in STORES:
        ports = assign_phases(store)
        verify(store, ports)

        # neighboring channels of one period share a row
        rows = []
        for index, (name, _, rate, *_) in enumerate(store["channels"]):
            if rows and rows[-1][0] == rate:
                rows[-1][1].append(index)
            else:
                rows.append((rate, [index]))

        for rate, indices in rows:
            names = ", ".join(f"``{store['channels'][i][0]}``" for i in indices)
            writers = ", ".join(str(p.phase) for i in indices for p in ports if p.writer and p.channel == i)
            readers = "; ".join(", ".join(str(p.phase) for p in ports if not p.writer and p.channel == i)
                                for i in indices)
            lines.append(f"   * - ``{store['name'].lower()}``")
            lines.append(f"     - {names}")
            lines.append(f"     - {period(store, rate)}")
            lines.append(f"     - {writers}")
            lines.append(f"     - {readers}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed package")
    parser.add_argument("--report", action="store_true", help="print regions and phases")
    parser.add_argument("--table", action="store_true",
                        help="print the slot phases as the microarchitecture's table, and write nothing")
    args = parser.parse_args()

    if args.table:
        sys.stdout.write(slot_table())
        return

    target = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "eaw_store_pkg.sv"
    text, report = package()
    if args.report:
        sys.stdout.write(report)
    if args.check:
        if not target.exists() or target.read_text() != text:
            sys.exit(f"{target} is out of date, run scripts/store_tables.py")
        print(f"{target.name} matches its channel lists")
        return
    target.write_text(text)


if __name__ == "__main__":
    main()
