#!/usr/bin/env python3

import argparse
import math
import os
import random
import sys

# clocks
F_CORE = 90e6
F_SRAM = 125e6
F_TX = 125e6
F_RX = 125e6

# ethernet at gigabit
LINE_BPS = 1e9
PREAMBLE = 8
GAP = 12
FCS = 4
MIN_FRAME = 64
MAX_FRAME = 1522
PORTS = 5
PPM = 100e-6

# fabric
CELL_WORDS = 8
MAX_CELL_WORDS = 9
# from a read to the word in the fabric's input register
FABRIC_RD_LATENCY = 4
HUNGRY_WORDS = 16
ROOM_WORDS = 40
GRANT_STAGES = 3
HOLD_CYCLES = 4
HUNGRY_AFTER_HEADER = 6
FABRIC_SINKS = 6

# buffers
INGRESS_WORDS = 512
INGRESS_RING = 32
START_ROOM = 191
INGRESS_END_GAP = 2
QUEUE_WORDS = 1536
PORT4_MAIN_WORDS = 1024
# free words of port 4's main queue that a new frame needs
PORT4_ROOM_NEW_WORDS = 256
START_WORDS = 7

# output queue to the MAC, clk_core cycles
HEADER_READ_DELAY = 1
# block RAM, its output register in the fabric, the bank multiplexer register
QUEUE_READ_LATENCY = 3
START_DELAY = 2

# header rewrite, clk_core cycles unless named otherwise
TAG_BYTES = 4
PROFILE_WORDS = 2
PROFILE_REQUEST_DELAY = 1
PROFILE_INPUT_REGS = 1
# An idle port's read goes first, so it waits for at most the second word of
# the read in progress and a profile write, which takes the port for two cycles.
PROFILE_PORT_WAIT = 3
# decision, block RAM, output register
PROFILE_READ_LATENCY = 3
# word 0 sets the ready flag, and word 1 follows a cycle later, ahead of its beat
PROFILE_READY_DELAY = 1
# a popped frame that is not whole starts this many cycles after its threshold
POP_START_HOLD = 3
EDIT_WORDS = 4
# cycles the edit beats add ahead of the first word toward the MAC
EDIT_LEAD = 0
# clk_tx cycles by which a TX FIFO word can trail the one before it after the crossing
TX_CROSSING_SLIP = 1

# front table
FRONT_SPACING = 4
FRONT_STAGES = 7
LOOKUP_INPUT_REGS = 2
MISS_HEAD_REGS = 1
INSTALL_HOLD = 7
FRONT_SLOTS = 4096

# megaflow table
MF_SLOTS = 65536
MF_BUCKET_SLOTS = 8
MF_BUCKETS = MF_SLOTS // MF_BUCKET_SLOTS
FINGERPRINT_BITS = 8
MOVE_LIMIT = 1024
PLACEMENT_SEED = 0x5eed
SRAM_ENTRY_WORDS = 8
SRAM_TURNAROUND = 2
MISSES_IN_FLIGHT = 8
MISS_SKID_CYCLES = 1
PROBES_PER_MISS = 8
SRAM_EFFICIENCY = 0.70

# bars
BAR_MISSES = 1.25e6
BAR_LATENCY_NS = 2000.0

# control frames
ETH_HEADER = 14
CTRL_HEADER = 12
INSTALL_PAYLOAD = 1 + 1 + 2 + 3 + 31
RECORD_BYTES = 48
RECORD_PREFIX = 4
MAX_LEN = MAX_FRAME - FCS


def frame_rate(frame):
    return LINE_BPS / (8 * (frame + PREAMBLE + GAP))


def data_words(frame):
    return math.ceil((frame - FCS) / 8)


def fabric_words(frame):
    return 1 + data_words(frame)


def cells(words):
    return 1 if words <= MAX_CELL_WORDS else 1 + cells(words - CELL_WORDS)


# every other sink takes at most one cell between two cells of one sink
def others_turns(others):
    return others * MAX_CELL_WORDS


def first_cell_wait():
    return others_turns(FABRIC_SINKS - 1) + GRANT_STAGES


def ns(cycles, freq):
    return cycles / freq * 1e9


failures = []


def check(name, ok, detail):
    if not ok:
        failures.append(f"{name}: {detail}")
    return "met" if ok else "not met"


def rst_table(header, rows):
    widths = [max(len(str(x)) for x in col) for col in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    out.append(rule)
    return "\n".join(out) + "\n"


def mega(x):
    return f"{x / 1e6:.2f}"


# fabric load for every frame length
def fabric_tables():
    csv = ["frame_bytes,fabric_words,cells,frames_per_s_five_ports,words_per_s,words_and_cells_per_s"]
    peak = (0, 0)
    peak_cells = (0, 0)
    for frame in range(MIN_FRAME, MAX_FRAME + 1):
        words = fabric_words(frame)
        rate = PORTS * frame_rate(frame)
        load = rate * words
        load_cells = rate * (words + cells(words))
        csv.append(f"{frame},{words},{cells(words)},{rate:.1f},{load:.1f},{load_cells:.1f}")
        if load > peak[1]:
            peak = (frame, load)
        if load_cells > peak_cells[1]:
            peak_cells = (frame, load_cells)

    shown = sorted({64, 65, 69, 72, 73, 128, 256, 512, 1024, 1500, 1509, 1518, 1522, peak[0], peak_cells[0]})
    rows = []
    for frame in shown:
        words = fabric_words(frame)
        rate = PORTS * frame_rate(frame)
        rows.append([frame, words, cells(words), mega(rate), mega(rate * words),
                     f"{100 * rate * words / F_CORE:.1f}"])
    table = rst_table(["Frame (bytes)", "Words", "Cells", "Mframe/s (5 ports)", "Mword/s", "Fabric use (%)"], rows)

    status = check("fabric words at line rate", peak[1] <= F_CORE,
                   f"{mega(peak[1])} Mword/s at {peak[0]} bytes")
    status_cells = check("fabric words with one lost cycle per cell", peak_cells[1] <= F_CORE,
                         f"{mega(peak_cells[1])} M/s at {peak_cells[0]} bytes")
    figures = [
        ["Peak fabric load", f"{mega(peak[1])} Mword/s at {peak[0]} bytes", f"{F_CORE / 1e6:.0f} Mword/s", status],
        ["Idle bus cycles between cells of different sinks", "0", "", "info"],
        ["Peak with one idle cycle per cell", f"{mega(peak_cells[1])} M/s at {peak_cells[0]} bytes",
         f"{F_CORE / 1e6:.0f} M/s", status_cells],
    ]
    return "\n".join(csv) + "\n", table, figures


# front pipeline load
def front_tables():
    lookups = PORTS * frame_rate(MIN_FRAME)
    installs = BAR_MISSES
    lookup_cycles = lookups * FRONT_SPACING
    install_cycles = installs * INSTALL_HOLD
    busy = lookup_cycles + install_cycles
    free = F_CORE - busy
    sweep_ops = free / FRONT_SPACING
    pass_time = FRONT_SLOTS / sweep_ops
    rows = [
        ["Lookups", mega(lookups), FRONT_SPACING, mega(lookup_cycles), f"{100 * lookup_cycles / F_CORE:.1f}"],
        ["Installs (modify bubble included)", mega(installs), INSTALL_HOLD, mega(install_cycles),
         f"{100 * install_cycles / F_CORE:.1f}"],
        ["Sweeps and reads (left over)", mega(sweep_ops), FRONT_SPACING, mega(free), f"{100 * free / F_CORE:.1f}"],
    ]
    table = rst_table(["Operation", "M/s", "Cycles each", "Mcycle/s", "Share (%)"], rows)
    status = check("front pipeline", busy <= F_CORE, f"{mega(busy)} Mcycle/s")
    figures = [
        ["Front pipeline, lookups and installs", f"{mega(busy)} Mcycle/s", f"{F_CORE / 1e6:.0f} Mcycle/s", status],
        ["Sweep pass of 4K slots at full load", f"{pass_time * 1e3:.2f} ms", "", "info"],
    ]
    return table, figures


# sram at the megaflow bar, reads only for fingerprint matches
def sram_tables():
    false_read = 2 * MF_BUCKET_SLOTS / 2 ** FINGERPRINT_BITS
    miss_reads = PROBES_PER_MISS * false_read
    hit_reads = (PROBES_PER_MISS - 1) * false_read + 1 + (2 * MF_BUCKET_SLOTS - 1) / 2 ** FINGERPRINT_BITS
    probes = BAR_MISSES * hit_reads
    read_cycles = probes * SRAM_ENTRY_WORDS
    install_frame = ETH_HEADER + CTRL_HEADER + INSTALL_PAYLOAD + FCS
    agent_installs = frame_rate(install_frame)
    write_cycles = agent_installs * (SRAM_ENTRY_WORDS + 2 * SRAM_TURNAROUND)
    total = read_cycles + write_cycles
    read_rows = [
        ["False candidate, one probe", f"{false_read:.4f}"],
        [f"Full miss over {PROBES_PER_MISS} tuples", f"{miss_reads:.3f}"],
        [f"Hit in tuple {PROBES_PER_MISS}", f"{hit_reads:.3f}"],
    ]
    reads_table = rst_table(["Case at full occupancy", "SRAM entry reads"], read_rows)
    rows = [
        [f"Probe reads, every miss a hit in tuple {PROBES_PER_MISS}", mega(probes), SRAM_ENTRY_WORDS,
         mega(read_cycles), f"{100 * read_cycles / F_SRAM:.1f}"],
        ["Agent writes, one per batch", mega(agent_installs), SRAM_ENTRY_WORDS + 2 * SRAM_TURNAROUND,
         mega(write_cycles), f"{100 * write_cycles / F_SRAM:.1f}"],
        ["Total", "", "", mega(total), f"{100 * total / F_SRAM:.1f}"],
    ]
    table = rst_table(["Traffic", "M entries/s", "Cycles each", "Mcycle/s", "Share (%)"], rows)
    status = check("sram at the megaflow bar", total <= F_SRAM, f"{mega(total)} Mcycle/s")

    # probe round trip, unloaded: hash, fingerprint words, fingerprint compare, request fifo,
    # sram pipe, response fifo, compare
    fingerprint_cycles = 2 + 2 + 1
    core_cycles = fingerprint_cycles + 2 + 3 + 4 + 2
    sram_cycles = 3 + 1 + 2 + SRAM_ENTRY_WORDS + 1
    no_read = ns(fingerprint_cycles, F_CORE)
    round_trip = ns(core_cycles, F_CORE) + ns(sram_cycles, F_SRAM)
    miss_time = PROBES_PER_MISS * no_read + hit_reads * (round_trip - no_read)
    probe_capacity = (F_SRAM - write_cycles) / SRAM_ENTRY_WORDS
    miss_capacity = min(probe_capacity / hit_reads, MISSES_IN_FLIGHT / (miss_time * 1e-9))
    needed_in_flight = BAR_MISSES * miss_time * 1e-9
    # worst case: every probe reads a candidate and waits behind the seven other misses and a write batch,
    # after the cycle in the engine's input skid buffer
    worst_probe = round_trip + (MISSES_IN_FLIGHT - 1) * ns(SRAM_ENTRY_WORDS, F_SRAM) \
        + ns(SRAM_ENTRY_WORDS + 2 * SRAM_TURNAROUND, F_SRAM)
    worst_miss = PROBES_PER_MISS * worst_probe + ns(MISS_SKID_CYCLES, F_CORE)
    fingerprint_reads = BAR_MISSES * PROBES_PER_MISS
    status_cap = check("megaflow miss capacity", miss_capacity >= BAR_MISSES,
                       f"{mega(miss_capacity)} M misses/s")
    status_eff = check("sram read share within the stated efficiency",
                       read_cycles / F_SRAM <= SRAM_EFFICIENCY, f"{100 * read_cycles / F_SRAM:.1f} %")
    status_fp = check("fingerprint reads at the megaflow bar", fingerprint_reads <= F_CORE,
                      f"{mega(fingerprint_reads)} M/s")
    figures = [
        ["SRAM cycles at the megaflow bar", f"{mega(total)} Mcycle/s", f"{F_SRAM / 1e6:.0f} Mcycle/s", status],
        ["SRAM probe reads against 70 % efficiency", f"{100 * read_cycles / F_SRAM:.1f} %", "70 %", status_eff],
        ["SRAM entry reads per miss, hit in tuple 8", f"{hit_reads:.2f}", "", "info"],
        ["Fingerprint word pairs read at the megaflow bar", f"{mega(fingerprint_reads)} M/s",
         f"{F_CORE / 1e6:.0f} M/s", status_fp],
        ["Probe without a candidate, unloaded", f"{no_read:.0f} ns", "", "info"],
        ["Probe round trip with one read, unloaded", f"{round_trip:.0f} ns", "", "info"],
        ["Miss capacity with 8 misses in flight", f"{mega(miss_capacity)} M/s", "1.25 M/s", status_cap],
        ["Misses in flight needed at the bar", f"{needed_in_flight:.1f}", f"{MISSES_IN_FLIGHT}", "info"],
        ["Worst miss latency at the bar", f"{worst_miss / 1e3:.2f} us", "", "info"],
    ]
    return reads_table, table, figures, worst_miss, agent_installs


# profile read against the start, clk_core cycles from the header word's write into the queue
def profile_path(port_wait):
    header_read = HEADER_READ_DELAY
    header_held = header_read + QUEUE_READ_LATENCY
    request = header_held + PROFILE_REQUEST_DELAY
    table_input = request + PROFILE_INPUT_REGS
    granted = table_input + port_wait
    first_answer = granted + PROFILE_READ_LATENCY
    last_answer = first_answer + PROFILE_WORDS - 1
    ready = first_answer + PROFILE_READY_DELAY

    # The data words follow the header a word a cycle within the first cell.
    # The first edit beat takes the first data word's read slot and needs the
    # whole profile.
    threshold_written = START_WORDS
    may_start = threshold_written + START_DELAY
    first_beat = max(may_start, ready)
    return [header_read, header_held, request, table_input, granted, f"{first_answer}, {last_answer}", ready,
            threshold_written, may_start, first_beat, first_beat - may_start]


def profile_timeline():
    free = profile_path(0)
    worst = profile_path(PROFILE_PORT_WAIT)
    events = ["Header word read", "Header word in egress", "Profile request", "Request in the table's input register",
              "Read granted", "Profile words answered", "Whole profile in egress",
              f"Data word {START_WORDS} written", "Threshold reached, frame may start", "First edit beat read",
              "Cycles the profile read adds"]
    rows = [["Header word written to the output queue", 0, 0]]
    rows += [[event, a, b] for event, a, b in zip(events, free, worst)]
    table = rst_table(["Event", "Port free", f"Port busy {PROFILE_PORT_WAIT} cycles"], rows)
    return table, free[-1], worst[-1]


# latency from last byte in to first byte out
def latency_tables():
    admission = MISSES_IN_FLIGHT * INSTALL_HOLD + (PORTS - 1) * FRONT_SPACING
    terms = [
        ["RX MAC, FCS check to FIFO write", "rx", 6],
        ["RX FIFO crossing", "core", 4],
        ["Ingress, last word to key", "core", 4],
        ["Key registers of the arbiter and the front table", "core", LOOKUP_INPUT_REGS],
        ["Lookup admission wait, worst", "core", admission],
        ["Front pipeline F0 to F6", "core", FRONT_STAGES],
        ["Result through the arbiter to ingress", "core", 3],
        ["Arbiter result port register", "core", 1],
        ["Per-sink queue head to fabric request", "core", 3],
        ["Fabric wait for the first cell to an idle sink", "core", first_cell_wait()],
        ["First cell and read latency", "core", MAX_CELL_WORDS + FABRIC_RD_LATENCY],
        ["Egress start and TX FIFO write", "core", 8],
        ["TX FIFO crossing", "tx", 4],
        ["TX skid buffer", "tx", 1],
        ["TX MAC to the first preamble nibble", "tx", 3],
    ]
    timeline_table, _, profile_added = profile_timeline()
    rewrite_terms = [
        ["Profile read beyond the start threshold", "core", profile_added],
        ["Edit beats ahead of the first word toward the MAC", "core", EDIT_LEAD],
    ]
    freq = {"rx": F_RX, "core": F_CORE, "tx": F_TX}
    clock_name = {"rx": "RX clock", "core": "clk_core", "tx": "clk_tx"}
    rows = []
    total = 0.0
    for name, clock, cycles in terms:
        t = ns(cycles, freq[clock])
        total += t
        rows.append([name, clock_name[clock], cycles, f"{t:.0f}"])
    rows.append(["Total without rewrite", "", "", f"{total:.0f}"])
    rewrite_total = total
    for name, clock, cycles in rewrite_terms:
        t = ns(cycles, freq[clock])
        rewrite_total += t
        rows.append([name, clock_name[clock], cycles, f"{t:.0f}"])
    rows.append(["Total with rewrite", "", "", f"{rewrite_total:.0f}"])
    table = rst_table(["Step", "Clock", "Cycles", "ns"], rows)
    status = check("latency bar", total <= BAR_LATENCY_NS, f"{total:.0f} ns")
    status_rewrite = check("latency bar with rewrite", rewrite_total <= BAR_LATENCY_NS, f"{rewrite_total:.0f} ns")

    # without per-sink queues the hit can wait for a whole frame paced by a busy sink
    blocked = (fabric_words(MAX_FRAME) - 1) * ns(1, LINE_BPS / 64)
    figures = [
        ["Latency, last byte in to first byte out", f"{total:.0f} ns", f"{BAR_LATENCY_NS:.0f} ns", status],
        ["Latency with header rewrite", f"{rewrite_total:.0f} ns", f"{BAR_LATENCY_NS:.0f} ns", status_rewrite],
        ["Wait behind one 1522-byte frame to a busy sink, without per-sink queues",
         f"{blocked / 1e3:.1f} us", "", "info"],
    ]
    return table, timeline_table, figures, total, rewrite_total


# egress start threshold and underrun
def wire_ns(octets):
    return octets * 8 / LINE_BPS * 1e9


# Cover from the start: the preamble and the data words in hand. A pop
# removes four of those bytes and a push adds four, while the edit words
# pass during the preamble and add none.
def start_cover(start_words, tag):
    return wire_ns(PREAMBLE + 8 * start_words + tag)


def behind_ranges(tag):
    behind = []
    for frame in range(MIN_FRAME, MAX_FRAME + 1):
        words = fabric_words(frame)
        supply = ns(words + cells(words) * (PORTS - 1) * CELL_WORDS, F_CORE)
        if supply > wire_ns(max(MIN_FRAME, frame + tag) + PREAMBLE + GAP):
            if behind and behind[-1][1] == frame - 1:
                behind[-1][1] = frame
            else:
                behind.append([frame, frame])
    return ", ".join(f"{a}-{b}" if a < b else f"{a}" for a, b in behind) or "none"


def queue_tables(worst_miss, latency, rewrite_latency):
    cover = start_cover(START_WORDS, 0)

    # The sink is hungry from its header fetch, so its request reaches the
    # grant stage before any other sink can take a second cell. Counted from
    # the first read of the first cell: the other sink granted after it reads
    # one word, is held, and may be granted again.
    request_at = FABRIC_RD_LATENCY + 1 + HUNGRY_AFTER_HEADER + GRANT_STAGES - 1
    second_turn_at = CELL_WORDS + HOLD_CYCLES + 1
    status_request = check("hungry flag ahead of a second turn of another sink", request_at <= second_turn_at,
                           f"cycle {request_at} against cycle {second_turn_at}")

    # The frame starts the cycle after its seventh data word is written, and
    # the second cell's first word is written when the other sinks' cells
    # have passed, with no idle cycle between cells.
    refill_four = ns(others_turns(PORTS - 1) + 1, F_CORE)
    refill = ns(others_turns(FABRIC_SINKS - 1) + 1, F_CORE)
    status_four = check("refill behind the four other egress sinks", refill_four <= cover,
                        f"{refill_four:.0f} ns against {cover:.0f} ns")
    status_refill = check("refill of a frame started on one cell", refill <= cover,
                          f"{refill:.0f} ns against {cover:.0f} ns")

    # A frame whose start waits for its profile has that much less to refill,
    # and the read is fastest with the port free.
    _, profile_shift, profile_added = profile_timeline()
    shift = ns(profile_shift + EDIT_LEAD, F_CORE)
    rewrite_delay = profile_added + EDIT_LEAD
    pop_cover = start_cover(START_WORDS, -TAG_BYTES)
    pop_shift = max(shift, ns(POP_START_HOLD, F_CORE))
    status_pop = check("refill of a popped frame", refill - pop_shift <= pop_cover,
                       f"{refill - pop_shift:.0f} ns against {pop_cover:.0f} ns")

    # the hold the cover needs, and the threshold raised for every frame instead
    hold = max(0, math.ceil((refill - pop_cover) * F_CORE / 1e9 - 1e-9))
    hold_latency = latency + ns(max(rewrite_delay, hold), F_CORE)
    # with the threshold raised the profile is in hand long before the start
    raised_latency = latency + ns(others_turns(FABRIC_SINKS - 1) + 1 + START_DELAY, F_CORE)
    raised_cover = start_cover(START_WORDS + 1, -TAG_BYTES)

    cover_rows = []
    for name, tag_cover, start_shift, lat in (
            ["No rewrite", cover, 0.0, latency],
            ["Addresses or modify", cover, shift, rewrite_latency],
            ["Push", start_cover(START_WORDS, TAG_BYTES), shift, rewrite_latency],
            ["Pop", pop_cover, shift, rewrite_latency],
            [f"Pop, first edit beat held {hold} cycles", pop_cover, max(shift, ns(hold, F_CORE)), hold_latency],
            [f"Pop, cfg_start_words {START_WORDS + 1}", raised_cover, 0.0, raised_latency]):
        ok = refill - start_shift <= tag_cover and lat <= BAR_LATENCY_NS
        cover_rows.append([name, f"{tag_cover:.0f}", f"{refill_four - start_shift:.0f}",
                           f"{refill - start_shift:.0f}", f"{lat:.0f}", "met" if ok else "not met"])
    cover_table = rst_table(["Frame", "Cover (ns)", "Refill, 4 sinks (ns)", "Refill, 5 sinks (ns)",
                             "Latency (ns)", "Result"], cover_rows)
    hungry_supply = CELL_WORDS / ((CELL_WORDS + others_turns(PORTS - 1)) / F_CORE)
    drain = LINE_BPS / 64
    status_steady = check("five hungry sinks at once", hungry_supply >= drain,
                          f"{mega(hungry_supply)} against {mega(drain)} Mword/s")

    # a minimum frame is one cell, so a sink of minimum frames gets a frame a turn
    short_words = fabric_words(MIN_FRAME)
    short_wire = (MIN_FRAME + PREAMBLE + GAP) * 8 / LINE_BPS * 1e9
    short_supply = ns(cells(short_words) * (short_words + others_turns(PORTS - 1)), F_CORE)
    short_supply_all = ns(cells(short_words) * (short_words + others_turns(FABRIC_SINKS - 1)), F_CORE)
    status_short = check("minimum frames to one sink behind four hungry sinks", short_supply <= short_wire,
                         f"{short_supply:.0f} ns a frame against {short_wire:.0f} ns")
    status_short_all = check("minimum frames to one sink behind every other sink", short_supply_all <= short_wire,
                             f"{short_supply_all:.0f} ns a frame against {short_wire:.0f} ns")

    # a short last cell still takes a turn, behind four hungry sinks of long frames
    behind_text = behind_ranges(0)
    status_behind = check("frame lengths behind four hungry sinks", behind_text == "none", f"{behind_text} bytes")
    behind_pop = behind_ranges(-TAG_BYTES)
    status_behind_pop = check("frame lengths behind four hungry sinks, popped", behind_pop == "none",
                              f"{behind_pop} bytes")

    # ingress buffer
    stored_max = data_words(MAX_FRAME)
    # counted from the last word stored, so the ingress input queue is left out;
    # the first cell adds the registered queue head and read of the source
    lookup_wait = ns(MISSES_IN_FLIGHT * INSTALL_HOLD + (PORTS - 1) * FRONT_SPACING + FRONT_STAGES + 5
                     + LOOKUP_INPUT_REGS + MISS_HEAD_REGS, F_CORE)
    first_cell = ns(first_cell_wait() + CELL_WORDS + 2, F_CORE)
    start_limit = INGRESS_WORDS - START_ROOM - 1
    allowed = (start_limit - stored_max) * ns(1, LINE_BPS / 64) - lookup_wait - first_cell
    status_ingress = check("ingress buffer against megaflow latency", allowed >= worst_miss,
                           f"{allowed:.0f} ns allowed, {worst_miss:.0f} ns worst")
    min_frames = min(INGRESS_RING, start_limit // data_words(MIN_FRAME) + 1)

    # the port takes a word a cycle and idles after each last word
    ingress_cycles = data_words(MIN_FRAME) + INGRESS_END_GAP
    wire_cycles = F_CORE / frame_rate(MIN_FRAME)
    status_ingress_rate = check("ingress cycles per minimum frame", ingress_cycles <= wire_cycles,
                                f"{ingress_cycles} cycles against {wire_cycles:.1f}")

    # clock tolerance: partner fast by 100 ppm, card transmitter slow by 100 ppm
    excess_bytes = LINE_BPS / 8 * 2 * PPM
    rows = []
    for ports, queue_free in (("0 to 3", QUEUE_WORDS - ROOM_WORDS), ("4", PORT4_MAIN_WORDS - PORT4_ROOM_NEW_WORDS)):
        for frame in (64, 512, 1518):
            excess_words = 2 * PPM * frame_rate(frame) * fabric_words(frame)
            to_queue = queue_free / excess_words
            to_drop = (queue_free + INGRESS_WORDS - data_words(frame)) / excess_words
            rows.append([ports, frame, f"{excess_words:.0f}", f"{to_queue:.2f}", f"{to_drop:.2f}"])
    ppm_table = rst_table(["Port", "Frame (bytes)", "Excess words/s", "Queue full (s)", "First drop (s)"], rows)

    # port 4 control traffic absorbed by the output queue in a line-rate run
    absorb = PORT4_MAIN_WORDS - PORT4_ROOM_NEW_WORDS
    response = fabric_words(MIN_FRAME)
    records_per_frame = (MAX_LEN - ETH_HEADER - CTRL_HEADER - RECORD_PREFIX) // RECORD_BYTES
    record_frame_len = ETH_HEADER + CTRL_HEADER + RECORD_PREFIX + records_per_frame * RECORD_BYTES
    record_frame = 1 + math.ceil(record_frame_len / 8)
    slack = 2 * PPM * LINE_BPS / 8 / (MIN_FRAME + PREAMBLE + GAP)
    port4_rows = [
        ["Words free in the main queue of port 4", absorb],
        ["Minimum control frames (9 words each)", absorb // response],
        [f"Full record frames ({records_per_frame} records, {record_frame} words each)", absorb // record_frame],
        ["Records in full record frames", (absorb // record_frame) * records_per_frame],
        ["Minimum frames a second when the card is 200 ppm faster", f"{slack:.0f}"],
    ]
    port4_table = rst_table(["Quantity", "Value"], port4_rows)

    figures = [
        ["Start cover of one cell", f"{cover:.0f} ns", "", "info"],
        ["Hungry request at the grant stage, against a second turn of another sink",
         f"cycle {request_at}", f"cycle {second_turn_at}", status_request],
        ["Refill behind the four other egress sinks", f"{refill_four:.0f} ns", f"{cover:.0f} ns", status_four],
        ["Refill behind every other sink", f"{refill:.0f} ns", f"{cover:.0f} ns", status_refill],
        ["Hungry supply with five sinks hungry", f"{mega(hungry_supply)} Mword/s", f"{mega(drain)} Mword/s",
         status_steady],
        ["Minimum frames to one sink, four other sinks hungry", f"{short_supply:.0f} ns a frame",
         f"{short_wire:.0f} ns", status_short],
        ["Minimum frames to one sink, every other sink hungry", f"{short_supply_all:.0f} ns a frame",
         f"{short_wire:.0f} ns", status_short_all],
        ["Refill of a popped frame behind every other sink, start held {POP_START_HOLD} cycles".format(
            POP_START_HOLD=POP_START_HOLD), f"{refill - pop_shift:.0f} ns", f"{pop_cover:.0f} ns",
         status_pop + (", open" if refill - pop_shift > pop_cover else "")],
        ["Hold of a popped frame's start that the cover needs", f"{hold} cycles, {hold_latency:.0f} ns latency",
         f"{POP_START_HOLD} cycles", check("start hold of a popped frame", hold <= POP_START_HOLD,
                                           f"{hold} cycles needed, {POP_START_HOLD} held")],
        ["Frame lengths that fall behind four hungry sinks", f"{behind_text} bytes", "none",
         status_behind + (", open" if behind_text != "none" else "")],
        ["Frame lengths that fall behind four hungry sinks, popped", f"{behind_pop} bytes", "none",
         status_behind_pop + (", open" if behind_pop != "none" else "")],
        ["Megaflow latency the ingress buffer covers", f"{allowed:.0f} ns",
         f"{worst_miss:.0f} ns", status_ingress],
        ["Minimum frames in the ingress buffer", f"{min_frames}", f"{INGRESS_RING} in the ring", "info"],
        ["Ingress cycles per minimum frame", f"{ingress_cycles}", f"{wire_cycles:.1f} cycles",
         status_ingress_rate],
        ["Excess of a fast partner", f"{excess_bytes / 1e3:.0f} KB/s", "", "info"],
    ]
    return ppm_table, port4_table, cover_table, figures


# line rates as sent, and the rewrite's own budgets
def rewrite_tables():
    rows = []
    for received, operation, sent in ((MIN_FRAME, "none", MIN_FRAME),
                                      (MIN_FRAME, "push", MIN_FRAME + TAG_BYTES),
                                      (MIN_FRAME, "pop, padded", MIN_FRAME),
                                      (MIN_FRAME + TAG_BYTES, "pop", MIN_FRAME),
                                      (MAX_FRAME - TAG_BYTES, "push", MAX_FRAME)):
        rate = frame_rate(sent)
        rows.append([received, operation, sent, f"{rate / 1e6:.3f}", mega(PORTS * rate * fabric_words(received))])
    table = rst_table(["Received (bytes)", "Operation", "Sent (bytes)", "Mframe/s a port",
                       "Fabric Mword/s (5 ports)"], rows)

    pushed = frame_rate(MIN_FRAME + TAG_BYTES)
    reads = PORTS * frame_rate(MIN_FRAME)
    read_port = F_CORE / PROFILE_WORDS
    status_reads = check("profile reads at line rate", reads <= read_port, f"{mega(reads)} M/s")

    # the TX MAC starts the preamble on the first edit word and needs the first
    # data word by the end of the SFD
    data_after = EDIT_WORDS * F_TX / F_CORE + TX_CROSSING_SLIP
    status_edit = check("edit words within the preamble", data_after <= PREAMBLE,
                        f"{data_after:.1f} clk_tx cycles")
    figures = [
        ["Line rate of 64-byte frames with a pushed tag", f"{pushed / 1e6:.3f} Mframe/s",
         f"{frame_rate(MIN_FRAME) / 1e6:.3f} Mframe/s untagged", "info"],
        ["Profile reads at line rate", f"{mega(reads)} M/s", f"{mega(read_port)} M/s", status_reads],
        ["First data word behind the first edit word at the TX MAC", f"{data_after:.1f} clk_tx cycles",
         f"{PREAMBLE} clk_tx cycles", status_edit],
    ]
    return table, figures


# load threshold of two-choice placement in buckets of k: the (k+1)-core of the random
# bucket graph must hold at most k entries per bucket
def cuckoo_threshold(k, d=2):
    def tail(x, j):
        return 1 - sum(math.exp(-x) * x ** i / math.factorial(i) for i in range(j))

    def excess(x):
        return x * tail(x, k) - d * k * tail(x, k + 1)

    low, high = k + 0.5, 4.0 * k + 8
    for _ in range(100):
        mid = (low + high) / 2
        if (excess(mid) > 0) == (excess(low) > 0):
            low = mid
        else:
            high = mid
    return low / (d * tail(low, k) ** (d - 1)) / k


# random walk insertion into two candidate buckets, as the install manager places
def placement_walk():
    rng = random.Random(PLACEMENT_SEED)
    slots = [-1] * MF_SLOTS
    free = [MF_BUCKET_SLOTS] * MF_BUCKETS
    buckets = []
    offered = held = refused = moves = longest = 0
    first_refusal = at_full_offer = one_percent = None

    def first_free(b):
        base = b * MF_BUCKET_SLOTS
        for s in range(base, base + MF_BUCKET_SLOTS):
            if slots[s] < 0:
                return s

    def place(item, b):
        slots[first_free(b)] = item
        free[b] -= 1

    def install(item):
        b1, b2 = buckets[item]
        for b in (b1, b2):
            if free[b]:
                place(item, b)
                return 0
        current = b2 if rng.getrandbits(1) else b1
        path = []
        while len(path) < MOVE_LIMIT:
            base = current * MF_BUCKET_SLOTS
            choices = [s for s in range(base, base + MF_BUCKET_SLOTS) if s not in path]
            if not choices:
                return None
            victim = rng.choice(choices)
            path.append(victim)
            v1, v2 = buckets[slots[victim]]
            other = v1 ^ v2 ^ current
            if free[other]:
                target = first_free(other)
                free[other] -= 1
                for source in reversed(path):
                    slots[target] = slots[source]
                    target = source
                slots[target] = item
                return len(path)
            current = other
        return None

    while one_percent is None or at_full_offer is None:
        b1 = rng.getrandbits(13)
        b2 = b1 ^ (rng.getrandbits(12) << 1 | 1)
        buckets.append((b1, b2))
        moved = install(offered)
        offered += 1
        if moved is None:
            refused += 1
            if first_refusal is None:
                first_refusal = (offered, held)
            if one_percent is None and 100 * refused >= offered:
                one_percent = (offered, held)
        else:
            held += 1
            moves += moved
            longest = max(longest, moved)
        if offered == MF_SLOTS:
            at_full_offer = (offered, held, moves, longest)
    return first_refusal, one_percent, at_full_offer


def placement_tables():
    first_refusal, one_percent, at_full_offer = placement_walk()
    rows = [
        ["First refusal", first_refusal[0], first_refusal[1], f"{100 * first_refusal[1] / MF_SLOTS:.2f}"],
        ["Refusals reach 1 % of the installs offered", one_percent[0], one_percent[1],
         f"{100 * one_percent[1] / MF_SLOTS:.2f}"],
        [f"{MF_SLOTS} offered", at_full_offer[0], at_full_offer[1], f"{100 * at_full_offer[1] / MF_SLOTS:.2f}"],
    ]
    table = rst_table(["Point of the fill", "Installs offered", "Held", "Fill (%)"], rows)

    threshold_rows = []
    for d, k in ((2, 2), (2, 4), (2, MF_BUCKET_SLOTS), (3, 4), (3, MF_BUCKET_SLOTS)):
        c = cuckoo_threshold(k, d)
        threshold_rows.append([d, k, f"{100 * c:.4f}", f"{c * MF_SLOTS:.0f}"])
    threshold_table = rst_table(["Candidate buckets", "Slots per bucket", "Load threshold (%)",
                                 "Held of 65536 slots"], threshold_rows)

    held = at_full_offer[1]
    status = check("64K megaflows by bucketed placement", held >= MF_SLOTS, f"{held} held of 65536 offered")
    figures = [
        ["Megaflows held at the first refusal", f"{first_refusal[1]}", "65536", "info"],
        ["Megaflows held when 64K are offered", f"{held}", "65536", status + ", open"],
        ["Moves per install up to 64K offered, mean and longest",
         f"{at_full_offer[2] / held:.2f}, {at_full_offer[3]}", f"{MOVE_LIMIT}", "info"],
    ]
    return table, threshold_table, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed tables, write nothing")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "doc", "derived"))
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override one constant, for a what-if run")
    args = parser.parse_args()

    for item in args.set:
        name, _, value = item.partition("=")
        if name not in globals() or not name.isupper():
            parser.error(f"unknown constant {name}")
        globals()[name] = type(globals()[name])(float(value))

    csv, fabric_table, fabric_fig = fabric_tables()
    front_table, front_fig = front_tables()
    reads_table, sram_table, sram_fig, worst_miss, _ = sram_tables()
    latency_table, timeline_table, latency_fig, latency, rewrite_latency = latency_tables()
    ppm_table, port4_table, cover_table, queue_fig = queue_tables(worst_miss, latency, rewrite_latency)
    rates_table, rewrite_fig = rewrite_tables()
    placement_table, threshold_table, placement_fig = placement_tables()

    figures = fabric_fig + front_fig + sram_fig + latency_fig + queue_fig + rewrite_fig + placement_fig
    summary = rst_table(["Figure", "Value", "Limit", "Result"], figures)

    outputs = {
        "fabric_words.csv": csv,
        "fabric.rst": fabric_table,
        "front.rst": front_table,
        "sram.rst": sram_table,
        "sram_reads.rst": reads_table,
        "latency.rst": latency_table,
        "profile_read.rst": timeline_table,
        "cover.rst": cover_table,
        "rates.rst": rates_table,
        "ppm.rst": ppm_table,
        "port4.rst": port4_table,
        "placement.rst": placement_table,
        "thresholds.rst": threshold_table,
        "summary.rst": summary,
    }

    stale = []
    for name, text in outputs.items():
        path = os.path.join(args.out, name)
        if args.check:
            try:
                with open(path) as f:
                    if f.read() != text:
                        stale.append(name)
            except OSError:
                stale.append(name)
        else:
            os.makedirs(args.out, exist_ok=True)
            with open(path, "w") as f:
                f.write(text)

    sys.stdout.write(summary)

    # listed open issues are reported but not fatal
    open_issues = ("64K megaflows", "frame lengths behind four hungry sinks", "ingress buffer against megaflow latency",
                   "refill of a popped frame")
    fatal = [f for f in failures if not f.startswith(open_issues)]
    for f in failures:
        print(("FAIL " if f in fatal else "OPEN ") + f, file=sys.stderr)
    for name in stale:
        print(f"STALE doc/derived/{name}", file=sys.stderr)
    return 1 if fatal or stale else 0


if __name__ == "__main__":
    sys.exit(main())
