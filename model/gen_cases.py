#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Writes the testbench cases from the reference model
# ----------------------------------------------------------------------------
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bfr_model as model

OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"

MAX_RECORDS = 16384

KIND_END      = 0
KIND_WRITE    = 1
KIND_BEAT     = 2
KIND_MAP      = 3
KIND_REGISTER = 4
KIND_BARRIER  = 5

ERR_STATUS  = 0x008
DONE_STATUS = 0x00C
IRQ_ENABLE  = 0x010
MAP_VALID   = 0x014
COMMIT      = 0x018


def user_config(user):
    return 0x100 + 0x10 * user


def committed_config(user):
    return 0x200 + 0x10 * user


def map_info(user):
    return 0x10C + 0x10 * user


def mask_of(positions):
    return sum(1 << p for p in set(positions))


def header(ru_start, ru_end, codebook, bandwidth, grouping, nr_index=7, nc_index=1):
    return (ru_start | ru_end << 6 | codebook << 12 | bandwidth << 14 | grouping << 16
            | nr_index << 17 | nc_index << 20)


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.block = model.Block()
        self.records = []
        self.notes = []
        self.wrapped_reports = 0

    def note(self, text):
        self.notes.append(text)

    # Records
    def write(self, addr, data):
        self.records.append(KIND_WRITE << 164 | addr << 32 | data)
        self.block.apb_write(addr, data)

    def beat(self, user, data, last):
        self.records.append(KIND_BEAT << 164 | user << 68 | int(last) << 64 | data)
        self.block.beat(user, data, last)
        if last and self.block.last_results is not None:
            self.wrapped_reports += any(tone[3] for tone in self.block.last_results)
            self.block.last_results = None

    def configure(self, user, codebook, mode, edges, enable=1, commit=True):
        self.write(user_config(user), enable | codebook << 1 | mode << 3)
        mask = mask_of(edges)
        self.write(user_config(user) + 4, mask & 0xFFFFFFFF)
        self.write(user_config(user) + 8, mask >> 32)
        if commit:
            self.write(COMMIT, 1 << user)

    # Reports
    def payload(self, ru_start, ru_end, codebook, padding):
        stream = 0
        shift = 0
        for _ in range(ru_start, ru_end + 1):
            for width in model.code_widths(codebook):
                stream |= self.random.getrandbits(width) << shift
                shift += width
        beats = model.payload_beats(ru_start, ru_end, codebook)
        if padding:
            stream |= self.random.getrandbits(64 * beats - shift) << shift
        return [(stream >> (64 * index)) & (2 ** 64 - 1) for index in range(beats)]

    def report(self, user, ru_start, ru_end, codebook, mode, padding=False):
        bandwidth, grouping = model.MODE_FIELDS[mode]
        words = [header(ru_start, ru_end, codebook, bandwidth, grouping)]
        words += self.payload(ru_start, ru_end, codebook, padding)
        self.send(user, words)
        return words

    def coded_report(self, user, ru_start, codebook, mode, tones):
        bandwidth, grouping = model.MODE_FIELDS[mode]
        ru_end = ru_start + len(tones) - 1
        stream = 0
        shift = 0
        for codes in tones:
            for code, width in zip(codes, model.code_widths(codebook)):
                stream |= code << shift
                shift += width
        beats = model.payload_beats(ru_start, ru_end, codebook)
        words = [header(ru_start, ru_end, codebook, bandwidth, grouping)]
        words += [(stream >> (64 * index)) & (2 ** 64 - 1) for index in range(beats)]
        self.send(user, words)
        return words

    def send(self, user, words, last_at=None):
        last_at = len(words) - 1 if last_at is None else last_at
        for index, word in enumerate(words[: last_at + 1]):
            self.beat(user, word, index == last_at)

    # Expectations
    def expect_map(self, user, addresses=None):
        block = self.block
        if addresses is None:
            addresses = range(3 * block.map_start[user], 3 * block.map_end[user] + 3)
        for addr in addresses:
            data, error, _ = block.map_word(user, addr)
            assert error == 0, f"{self.name}: map word {user}/{addr} not readable"
            self.records.append(KIND_MAP << 164 | user << 136 | addr << 128 | data)

    def expect_register(self, addr):
        data, error = self.block.apb_read(addr)
        assert error == 0 or data == 0
        self.records.append(KIND_REGISTER << 164 | addr << 32 | data)

    def barrier(self, users=(), registers=()):
        for user in users:
            self.expect_map(user)
            self.expect_register(map_info(user))
        for addr in registers:
            self.expect_register(addr)
        self.records.append(KIND_BARRIER << 164)

    # Output
    def save(self):
        records = self.records + [KIND_END << 164]
        assert len(records) <= MAX_RECORDS, f"{self.name}: {len(records)} records"
        (OUTPUT / f"{self.name}.hex").write_text("".join(f"{record:042x}\n" for record in records))

        kinds = Counter(record >> 164 for record in self.records)
        names = ("APB writes", "stream beats", "map words", "register reads", "barriers")
        lines = [f"Case {self.name} (seed {self.seed}), {len(records)} records", ""]
        lines += [f"  {name:<15} {kinds[kind]:>6}" for kind, name in zip(range(1, 6), names)]
        lines += [""] + [f"- {text}" for text in self.notes] + [""]
        (OUTPUT / f"{self.name}.txt").write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def smoke():
    case = Case("smoke", 1)
    case.configure(0, 3, 0, [24])
    case.report(0, 20, 27, 3, 0)
    case.barrier(users=[0], registers=[MAP_VALID, DONE_STATUS, ERR_STATUS])
    case.note("User 0, codebook 3, 20 MHz Ng 4, tones 20 to 27, one segment edge at tone 24.")
    case.note("All 24 map words, MAP_INFO, MAP_VALID, DONE_STATUS and ERR_STATUS are checked.")
    return case


def workload():
    case = Case("workload", 2)
    for user in range(model.USERS):
        edges = sorted(case.random.sample(range(1, 64), case.random.randint(2, 5)))
        case.configure(user, 3, 0, edges)
        case.note(f"User {user}: codebook 3, 20 MHz Ng 4, segment edges at {edges}.")
    for _ in range(3):
        for user in range(model.USERS):
            case.report(user, 0, 63, 3, 0)
    case.barrier(users=range(model.USERS), registers=[MAP_VALID, DONE_STATUS, ERR_STATUS])
    case.note("Three rounds of 64-tone reports for users 0 to 7, 24 reports back to back (209 beats each).")
    case.note("One barrier, then all 1536 map words and every MAP_INFO (seq 3) are checked.")
    return case


CODEBOOK_VARIANTS = (
    ("full",      "tones 0 to 63, edges at 9, 30, 51",            0,  63, [9, 30, 51]),
    ("upper",     "24 upper tones, one-tone segments 44, 45, 50", 40, 63, [44, 45, 46, 50, 51]),
    ("single",    "tone 17 alone, its own bit set",               17, 17, [17]),
    ("from-0",    "tones 0 to 30, bit 0 set, edge at 12",         0,  30, [0, 12]),
    ("to-63",     "tones 33 to 63, edges at both ends",           33, 63, [33, 63]),
    ("every",     "tones 5 to 50, an edge before every tone",     5,  50, range(64)),
    ("ends",      "tones 10 to 40, edges at first and last tone", 10, 40, [10, 40]),
    ("alternate", "tones 28 to 35, one-tone segments 29, 30, 33", 28, 35, [29, 30, 31, 33, 34]),
)


def rows_before_phase(indices):
    """The matrix before the phase rotations by phi(r+1, 1), the last step on each row."""
    matrix = [[(0, 0), (0, 0)] for _ in range(model.ROWS)]
    matrix[0][0] = (1024, 0)
    matrix[1][1] = (1024, 0)
    for l in range(7, 1, -1):
        model.givens(matrix, 1, l, indices[18 + l])
    for r in range(1, 7):
        model.phase(matrix, r, indices[13 + r])
    for l in range(7, 0, -1):
        model.givens(matrix, 0, l, indices[6 + l])
    return matrix


# The lanes pair rows 0, 2, 4 with rows 1, 3, 5, 6 in their two-row phase steps
TIE_ROW_GROUPS = ((0, 2, 4), (1, 3, 5, 6))


def tie_tones(generator, codebook, budget=40000):
    """Tones in which the phase rotation by phi(r+1, 1) of an element of column 1 sums to -512.

    rnd(-512) = -1 is the one tie whose result is the sign alone, and random tones meet it
    about once in 20,000. Column 0 never meets it, because its rows are real before that step
    and no table value is a power of two below 1024. A tone is kept when it covers a row group
    and formula (re or im) not yet covered.
    """
    phi_bits = model.CODEBOOK_BITS[codebook][1]
    widths = model.code_widths(codebook)
    phi_table = []
    for code in range(1 << phi_bits):
        index = (2 * code + 1) << (9 - phi_bits)
        phi_table.append((model.cos_q(4 * index), model.sin_q(4 * index)))

    wanted = {(group, formula) for group in range(2) for formula in range(2)}
    tones = []
    for _ in range(budget):
        if not wanted:
            break
        codes = [generator.getrandbits(width) for width in widths]
        matrix = rows_before_phase(model.angle_indices(codebook, codes))

        # Ties on offer, one row and phi code for each group and formula
        offers = {}
        for group, rows in enumerate(TIE_ROW_GROUPS):
            for r in rows:
                re, im = matrix[r][1]
                for code, (c, s) in enumerate(phi_table):
                    for formula, total in enumerate((c * re - s * im, s * re + c * im)):
                        if total == -512:
                            offers.setdefault((group, formula), (r, code))

        # phi(r+1, 1) is code r of the tone
        used_rows = set()
        covered = set()
        for key in sorted(wanted & offers.keys()):
            r, code = offers[key]
            if r not in used_rows:
                codes[r] = code
                used_rows.add(r)
                covered.add(key)
        if covered:
            tones.append(codes)
            wanted -= covered
    return tones, wanted


def codebooks():
    case = Case("codebooks", 3)
    case.note("User u has codebook u mod 4 and bandwidth mode u div 4 (0: 20 MHz Ng 4, 1: 80 MHz Ng 16).")
    case.note("Unused bits of each last beat are random and must be ignored. A first-tone edge is ignored.")
    case.note("Each group commits all users, sends eight reports back to back and ends with a barrier. "
              "The group lines below name the variant of users 0 to 7.")
    for name, text, _, _, _ in CODEBOOK_VARIANTS:
        case.note(f"{name:<10} {text}")
    groups = len(CODEBOOK_VARIANTS)
    for group in range(groups):
        chosen = [CODEBOOK_VARIANTS[(user + group) % groups] for user in range(model.USERS)]
        for user, (_, _, _, _, edges) in enumerate(chosen):
            case.configure(user, user % 4, user // 4, edges, commit=False)
        case.write(COMMIT, 0xFF)
        for user, (_, _, ru_start, ru_end, _) in enumerate(chosen):
            case.report(user, ru_start, ru_end, user % 4, user // 4, padding=True)
        case.barrier(users=range(model.USERS), registers=[MAP_VALID, DONE_STATUS, ERR_STATUS])
        case.write(DONE_STATUS, 0xFF)
        case.note(f"group {group}: " + " ".join(f"{variant[0]:<10}" for variant in chosen).rstrip())
    assert case.wrapped_reports > 0
    case.note(f"{case.wrapped_reports} reports accumulate a phase past 4096 and wrap.")

    # Exact negative ties, each tone five times in a row so that every lane gets it
    for user in range(model.USERS):
        case.configure(user, user % 4, user // 4, [], commit=False)
    case.write(COMMIT, 0xFF)
    for user in range(model.USERS):
        tones, missing = tie_tones(case.random, user % 4)
        assert not missing, f"codebook {user % 4}: no tie found for {sorted(missing)}"
        case.coded_report(user, 4 * user, user % 4, user // 4, [codes for codes in tones for _ in range(5)])
    case.barrier(users=range(model.USERS), registers=[MAP_VALID, DONE_STATUS, ERR_STATUS])
    case.note("ties: each user gets tones in which the phase rotation of a column 1 element by phi(r+1, 1) "
              "sums to exactly -512 (rnd gives -1), in rows 0, 2, 4 and in rows 1, 3, 5, 6, for re and im. "
              "Each tone comes five times in a row.")
    return case


def mixed():
    case = Case("mixed", 4)
    for user in range(6):
        edges = {0: [8, 30, 59], 1: [8, 30, 60, 61]}.get(user, [12, 25, 47])
        case.configure(user, 3, 0, edges)
    case.note("Users 0 to 5: codebook 3, 20 MHz Ng 4. User 0 has edges 8, 30, 59 and user 1 has 8, 30, 60, 61.")

    # Edges differ near tone 60
    case.report(0, 0, 63, 3, 0)
    case.report(1, 0, 63, 3, 0)
    case.barrier(users=[0, 1])
    case.report(1, 0, 63, 3, 0)
    case.report(0, 0, 63, 3, 0)
    case.barrier(users=[0, 1])
    case.note("Full-band reports of users 0 then 1 back to back, barrier, then users 1 then 0.")

    # One user twice
    case.report(2, 0, 63, 3, 0)
    case.report(2, 0, 63, 3, 0)
    case.barrier(users=[2])
    case.note("Two back-to-back reports of user 2: the second overwrites the first (seq 2).")

    # Full band then partial
    case.report(3, 0, 63, 3, 0)
    case.report(3, 10, 20, 3, 0)
    case.barrier(users=[3])
    case.note("User 3 full band then tones 10 to 20 back to back: only words 30 to 62 are valid, "
              "other addresses must answer with err 1 and data 0.")

    # Same report twice
    repeated = case.report(4, 0, 63, 3, 0)
    case.barrier(users=[4])
    case.send(4, repeated)
    case.barrier(users=[4])
    case.note("User 4 gets one report twice with a barrier between: the words must match, seq 1 then 2.")

    # Sequence wrap
    for _ in range(17):
        case.report(5, 40, 40, 3, 0)
    case.barrier(users=[5], registers=[MAP_VALID, DONE_STATUS, ERR_STATUS])
    case.note("User 5 gets 17 single-tone reports: seq wraps to 1.")
    return case


def errors():
    case = Case("errors", 5)
    setup = {0: (3, 0), 1: (2, 1), 2: (1, 0), 3: (0, 1)}
    for user, (codebook, mode) in setup.items():
        case.configure(user, codebook, mode, [6, 9])
    case.configure(4, 3, 0, [6, 9], enable=0)
    case.note("Users 0 to 3 enabled with codebooks 3, 2, 1, 0 and modes 0, 1, 0, 1. User 4 committed but disabled.")

    for user, (codebook, mode) in setup.items():
        case.report(user, 4, 11, codebook, mode)
    case.barrier(users=setup, registers=[MAP_VALID, ERR_STATUS])

    good = header(4, 11, 3, 0, 0)
    bad_headers = (
        ("reserved bit 23", 0, good | 1 << 23),
        ("reserved bit 63", 0, good | 1 << 63),
        ("nr index 6", 0, header(4, 11, 3, 0, 0, nr_index=6)),
        ("nc index 0", 0, header(4, 11, 3, 0, 0, nc_index=0)),
        ("start after end", 0, header(11, 4, 3, 0, 0)),
        ("bandwidth 1 grouping 0", 0, header(4, 11, 3, 1, 0)),
        ("bandwidth 0 grouping 1", 0, header(4, 11, 3, 0, 1)),
        ("bandwidth 3 grouping 1", 0, header(4, 11, 3, 3, 1)),
        ("codebook 2 against committed 3", 0, header(4, 11, 2, 0, 0)),
        ("80 MHz Ng 16 against committed 20 MHz Ng 4", 0, header(4, 11, 3, 2, 1)),
        ("disabled user", 4, good),
    )
    beats = model.payload_beats(4, 11, 3)
    drops = [(name, user, [word] + case.payload(4, 11, 3, False), None) for name, user, word in bad_headers]
    drops += [
        ("header beat with tlast", 0, [good] + case.payload(4, 11, 3, False), 0),
        ("one beat short", 0, [good] + case.payload(4, 11, 3, False), beats - 1),
        ("tlast on the first payload beat", 0, [good] + case.payload(4, 11, 3, False), 1),
        ("two beats long", 0, [good] + case.payload(4, 11, 3, False) + case.payload(4, 5, 3, False), beats + 2),
    ]

    for number, (name, victim, words, last_at) in enumerate(drops):
        witness = 1 + number % 3
        codebook, mode = setup[witness]
        case.send(victim, words, last_at)
        case.report(witness, 4 + number % 5, 20, codebook, mode)
        case.barrier(users=[user for user in setup if user != witness] + [witness],
                     registers=[ERR_STATUS, MAP_VALID, map_info(4)])
        case.write(ERR_STATUS, 1 << victim)
        case.note(f"Dropped: {name} (user {victim}), then a good report of user {witness}; "
                  f"ERR_STATUS reads 0x{1 << victim:02x} and every other map is unchanged.")

    # Stream recovered for the victim itself
    case.report(0, 0, 63, 3, 0)
    case.barrier(users=setup, registers=[ERR_STATUS, MAP_VALID, DONE_STATUS])
    case.note("A full-band report of user 0 closes the case. ERR_STATUS reads 0 after each W1C clear.")
    return case


def commit():
    case = Case("commit", 6)
    first, second, third = [10, 20], [5, 15, 25, 40], [33, 34, 62]

    # Staging without commit
    case.configure(0, 2, 0, first)
    case.configure(0, 2, 0, second, commit=False)
    case.report(0, 0, 63, 2, 0)
    case.barrier(users=[0], registers=[0x100, 0x104, 0x108, 0x200, 0x204, 0x208])
    case.note(f"User 0 committed with edges {first}, staging rewritten to {second} without commit: "
              "the report uses the first list.")

    # Commit between two reports
    case.write(COMMIT, 0x01)
    case.configure(1, 2, 0, first)
    case.configure(2, 2, 0, third)
    case.report(1, 0, 63, 2, 0)
    case.configure(1, 2, 0, second)
    case.report(2, 0, 63, 2, 0)
    case.barrier(users=[0, 1, 2], registers=[0x204, 0x208, 0x214, 0x218])
    case.report(1, 0, 63, 2, 0)
    case.barrier(users=[1])
    case.note("User 1 reports with the first list, commits the second list, user 2 reports: "
              "user 1's map keeps the first list, and its next report uses the second.")

    case.report(0, 0, 63, 2, 0)
    case.configure(0, 2, 0, third)
    case.report(0, 0, 63, 2, 0)
    case.barrier(users=[0], registers=[0x204, 0x208])
    case.note("Two back-to-back reports of user 0 with a commit between: the second uses the new list.")

    # Codebook change
    case.configure(3, 1, 0, [7])
    case.configure(3, 2, 0, [7], commit=False)
    case.report(3, 0, 15, 2, 0)
    case.barrier(registers=[ERR_STATUS, MAP_VALID, map_info(3), 0x130, 0x230])
    case.write(ERR_STATUS, 0xFF)
    case.write(COMMIT, 0x08)
    case.report(3, 0, 15, 2, 0)
    case.barrier(users=[3], registers=[ERR_STATUS, 0x230])
    case.note("User 3 stages codebook 2 over committed codebook 1: a codebook-2 report is dropped until the commit.")

    # Read-back
    case.write(user_config(5), 0xFFFFFFF5)
    case.write(user_config(5) + 4, 0xA5A5A5A5)
    case.write(user_config(5) + 8, 0x5A5A5A5A)
    case.write(IRQ_ENABLE, 0x12345678)
    case.barrier(registers=[0x150, 0x154, 0x158, 0x250, 0x254, 0x258, IRQ_ENABLE, COMMIT, 0x004, 0x20C, 0x280])
    case.write(COMMIT, 0x20)
    case.write(IRQ_ENABLE, 0)
    case.barrier(registers=[0x250, 0x254, 0x258, IRQ_ENABLE, MAP_VALID, DONE_STATUS])
    case.note("Read-back: USER_CFG keeps bits 3:0 only, IRQ_ENABLE bits 15:0, COMMIT and undefined addresses read 0, "
              "committed copies follow the commit.")
    return case


def main():
    OUTPUT.mkdir(parents=True, exist_ok=True)
    for build in (workload, codebooks, mixed, errors, commit, smoke):
        build().save()


if __name__ == "__main__":
    main()
