import numpy as np

from . import odu

GROUPS = 4
BANKS = 8
SLOT_INDICES = 20
PIECE_BOUND = 3
WAIT_BOUND = 27


def write_opportunities():
    """next_distance[g, m, k, s]: cycles from calendar slot s to the next write of bank k by slot index m."""
    next_distance = np.zeros((GROUPS, SLOT_INDICES, BANKS, odu.CALENDAR_SLOTS), dtype=np.int64)
    for group in range(GROUPS):
        owner = np.full((BANKS, odu.CALENDAR_SLOTS), -1, dtype=np.int64)
        write_cycle = 0
        for slot in range(odu.CALENDAR_SLOTS):
            if slot % GROUPS == group:
                continue
            for bank in range(BANKS):
                owner[bank, slot] = (write_cycle + 3 * bank) % SLOT_INDICES
            write_cycle = (write_cycle + 1) % SLOT_INDICES
        for index in range(SLOT_INDICES):
            for bank in range(BANKS):
                slots = np.nonzero(owner[bank] == index)[0]
                for slot in range(odu.CALENDAR_SLOTS):
                    distance = (slots - slot - 1) % odu.CALENDAR_SLOTS + 1
                    next_distance[group, index, bank, slot] = distance.min()
    return next_distance


NEXT_DISTANCE = write_opportunities()


def byte_cycles(ts, cm, multiframes):
    """Arrival cycle of every data byte of one TS with the ingress valid every cycle."""
    cycles = []
    data = odu.gmp_data(np.arange(1, odu.ROUNDS + 1), cm, odu.ROUNDS)
    words = odu.LEVEL1_WORD[:, ts][data]
    for multiframe in range(multiframes):
        cycles.append(words + multiframe * odu.WORDS_PER_MULTIFRAME)
    return np.concatenate(cycles)


def fifo_figures(fifo, arrivals, start, first_piece, calendar_offsets):
    """Largest pending count and longest wait of one FIFO over the calendar offsets."""
    taken = arrivals[arrivals >= start]
    count = np.arange(taken.size) + 2 * first_piece
    complete = taken[count % 2 == 1]
    bank = (count[count % 2 == 1] // 2) % BANKS
    if complete.size == 0:
        return 0, 0
    group = fifo % GROUPS
    index = fifo // GROUPS
    offsets = np.asarray(calendar_offsets, dtype=np.int64)[:, None]
    wait = NEXT_DISTANCE[group, index, bank[None, :], (complete[None, :] + offsets) % odu.CALENDAR_SLOTS]
    written = complete[None, :] + wait
    pending = np.ones(wait.shape, dtype=np.int64)
    for back in range(1, 4):
        pending[:, back:] += written[:, :-back] > complete[None, back:]
    return int(pending.max()), int(wait.max())


def scenario(cm, starts, first_pieces, calendar_offsets, feeds, multiframes=1):
    arrivals = {}
    worst_pending = 0
    worst_wait = 0
    for fifo in range(odu.SLOTS):
        ts = feeds[fifo]
        if ts not in arrivals:
            arrivals[ts] = byte_cycles(ts, cm, multiframes)
        pending, wait = fifo_figures(fifo, arrivals[ts], starts[fifo], first_pieces[fifo], calendar_offsets)
        worst_pending = max(worst_pending, pending)
        worst_wait = max(worst_wait, wait)
    return worst_pending, worst_wait


def analysis(cm_values=(odu.ODU0_NOMINAL_CM, 15200, 15199, 14000, 7600, 3000), seed=1):
    rng = np.random.default_rng(seed)
    identity = list(range(odu.SLOTS))
    shuffled = list(rng.permutation(odu.SLOTS))
    zeros = [0] * odu.SLOTS
    aligned = [(-(fifo // GROUPS)) % BANKS for fifo in range(odu.SLOTS)]
    all_offsets = range(odu.CALENDAR_SLOTS)
    few_offsets = (0, 41)
    rows = []
    for cm in cm_values:
        figures = {}
        figures["lockstep"] = scenario(cm, zeros, zeros, all_offsets, identity)
        stagger = [scenario(cm, [fifo * spacing for fifo in range(odu.SLOTS)], zeros, few_offsets, identity)
                   for spacing in range(1, 41)]
        figures["staggered 1..40"] = (max(s[0] for s in stagger), max(s[1] for s in stagger))
        random_runs = [scenario(cm, list(rng.integers(0, odu.WORDS_PER_MULTIFRAME, odu.SLOTS)),
                                list(rng.integers(0, BANKS, odu.SLOTS)), few_offsets, shuffled)
                       for _ in range(10)]
        figures["random starts x10"] = (max(r[0] for r in random_runs), max(r[1] for r in random_runs))
        figures["aligned pieces"] = scenario(cm, zeros, aligned, all_offsets, identity)
        for name, (pending, wait) in figures.items():
            rows.append((cm, name, pending, wait))
    return rows


def main():
    rows = analysis()
    print("%-7s %-22s %8s %12s" % ("Cm", "start phases", "pending", "wait cycles"))
    for cm, name, pending, wait in rows:
        print("%-7d %-22s %8d %12d" % (cm, name, pending, wait))
    pending = max(row[2] for row in rows)
    wait = max(row[3] for row in rows)
    verdict = "within" if pending <= PIECE_BOUND and wait <= WAIT_BOUND else "beyond"
    print("largest pending %d pieces (bound %d), longest wait %d cycles (bound %d): %s the bound"
          % (pending, PIECE_BOUND, wait, WAIT_BOUND, verdict))
    print("a piece is counted pending from the cycle its second byte arrives until its bank write;"
          " the ingress is valid every cycle for one multiframe; lockstep and aligned starts are tried at every"
          " calendar offset 0..79, staggered and random starts at offsets 0 and 41")


if __name__ == "__main__":
    main()
