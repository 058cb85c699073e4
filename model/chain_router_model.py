"""Frame-level reference model of the chain router."""

import argparse
import random
import sys

# FRAME FORMATS
TYPE_IDLE = 0
TYPE_SYNC = 1
TYPE_READ = 2
TYPE_WRITE = 3
TYPE_WDATA = 4
TYPE_CFG_WR = 5
TYPE_CFG_RD = 6

COUNTERS = [
    "CRC_ERR", "UNKNOWN_TYPE", "UNSYNCED", "WINDOW", "TAG_BAD", "NO_SLOT", "CMD_FULL",
    "NOT_READY", "WSLOT_BUSY", "WSLOT_NOT_FULL", "LATE", "RETIRE_ALL", "BEAT_DROP", "CFG_RSP_DROP",
]

READ_SLOTS = 64
WRITE_SLOTS = 16
BEATS = 32
ROWS = 16
FRAME_MOD = 4096


def crc16(value, bits):
    crc = 0xFFFF
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((value >> position) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def south_frame(payload):
    return (payload << 16) | crc16(payload, 80)


def south_words(frame):
    return [(frame >> (72 - 24 * word)) & 0xFFFFFF for word in range(4)]


def north_frame(data, bad=False):
    crc = crc16(data, 128)
    if bad:
        crc ^= 0xFFFF
    return (data << 16) | crc


def idle_north_frame():
    return north_frame(0, bad=True)


def payload(kind, mod_id=0, **fields):
    value = kind << 76
    if kind == TYPE_SYNC:
        return value | (fields["frame"] & 0xFFF) << 64
    value |= (mod_id & 7) << 73
    if kind == TYPE_READ:
        value |= (fields["tag"] & 0x7F) << 66
        value |= (fields["sched"] & 0xFFF) << 54
        value |= (fields["addr"] & 0xFFFFFFFF) << 22
    elif kind == TYPE_WRITE:
        value |= (fields["slot"] & 0xF) << 69
        value |= (fields["addr"] & 0xFFFFFFFF) << 37
    elif kind == TYPE_WDATA:
        value |= (fields["slot"] & 0xF) << 69
        value |= (fields["beat"] & 0x1F) << 64
        value |= fields["data"] & 0xFFFFFFFFFFFFFFFF
    elif kind == TYPE_CFG_WR:
        value |= (fields["reg"] & 0xFF) << 65
        value |= (fields["value"] & 0xFFFFFFFF) << 33
    elif kind == TYPE_CFG_RD:
        value |= (fields["reg"] & 0xFF) << 65
        value |= (fields["sched"] & 0xFFF) << 53
    return value


def read_command(slot, addr):
    return (0b01 << 62) | (slot << 56) | (addr & 0xFFFFFFFF)


def write_command(slot, addr):
    return (0b10 << 62) | (slot << 56) | (addr & 0xFFFFFFFF)


def release_row(beats, row):
    return (beats[2 * row] << 64) | beats[2 * row + 1]


class Tag:
    def __init__(self, slot, sched):
        self.slot = slot
        self.sched = sched
        self.count = 0


class ChainRouterModel:
    """One module, stepped a south frame at a time; north frames are numbered in step with the south ones."""

    def __init__(self, mod_id, n_tags=64):
        self.mod_id = mod_id
        self.n_tags = n_tags
        self.reset_frm()
        self.pending = [False] * READ_SLOTS
        self.beat_count = [0] * READ_SLOTS
        self.write_pending = [False] * WRITE_SLOTS
        self.slots_reported()

    # RESETS
    def reset_frm(self):
        self.frame = 0
        self.synced = False
        self.north_offset = 0
        self.chain_end = False
        self.counters = {name: 0 for name in COUNTERS}
        self.status = set()
        self.wdrop = None
        self.response = None
        self.reset_crossing()

    def reset_crossing(self):
        self.tags = {}
        self.slot_state = ["waiting"] * READ_SLOTS
        self.slot_done = [False] * READ_SLOTS
        self.slot_tag = [None] * READ_SLOTS
        self.rows = {}
        self.busy = [True] * WRITE_SLOTS
        self.mask = [0] * WRITE_SLOTS
        self.wdata = [[None] * BEATS for _ in range(WRITE_SLOTS)]
        self.read_ready = False
        self.write_ready = False
        self.head = 0
        self.release = None
        self.commands = []

    def slots_reported(self):
        for slot in range(READ_SLOTS):
            if not self.pending[slot] and self.slot_state[slot] == "waiting":
                self.slot_state[slot] = "free"
        for slot in range(WRITE_SLOTS):
            if not self.write_pending[slot]:
                self.busy[slot] = False
                self.mask[slot] = 0
        self.read_ready = True
        self.write_ready = True

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)
        self.status.add(name)

    # SOUTH FRAMES
    def take_frame(self, frame):
        """Handles one south frame whose successor is numbered self.frame + 1."""
        body = frame >> 16
        if crc16(body, 80) != frame & 0xFFFF:
            self.count("CRC_ERR")
            self.frame = (self.frame + 1) % FRAME_MOD
            return
        kind = body >> 76
        self.frame = (self.frame + 1) % FRAME_MOD
        if kind == TYPE_SYNC:
            number = (body >> 64) & 0xFFF
            if self.synced and self.frame != (number + 1) % FRAME_MOD:
                self.retire_all()
            self.frame = (number + 1) % FRAME_MOD
            self.synced = True
            return
        if kind == TYPE_IDLE:
            return
        if (body >> 73) & 7 != self.mod_id:
            return
        if kind > TYPE_CFG_RD:
            self.count("UNKNOWN_TYPE")
            return
        if kind in (TYPE_READ, TYPE_CFG_RD):
            if not self.synced:
                self.count("UNSYNCED")
                return
            shift = 54 if kind == TYPE_READ else 53
            sched = (body >> shift) & 0xFFF
            ahead = (sched - self.frame - self.north_offset) % FRAME_MOD
            if not 4 <= ahead <= 2047:
                self.count("WINDOW")
                return
        if kind == TYPE_READ:
            self.take_read((body >> 66) & 0x7F, (body >> 54) & 0xFFF, (body >> 22) & 0xFFFFFFFF)
        elif kind == TYPE_WRITE:
            self.take_write((body >> 69) & 0xF, (body >> 37) & 0xFFFFFFFF)
        elif kind == TYPE_WDATA:
            self.take_wdata((body >> 69) & 0xF, (body >> 64) & 0x1F, body & 0xFFFFFFFFFFFFFFFF)
        elif kind == TYPE_CFG_WR:
            self.write_register((body >> 65) & 0xFF, (body >> 33) & 0xFFFFFFFF)
        else:
            register = (body >> 65) & 0xFF
            if self.response is not None:
                self.count("CFG_RSP_DROP")
                return
            value = self.read_register(register)
            self.response = ((body >> 53) & 0xFFF, (register << 120) | value)

    def take_read(self, tag, sched, addr):
        if not self.read_ready:
            self.count("NOT_READY")
        elif tag >= self.n_tags or tag in self.tags:
            self.count("TAG_BAD")
        elif "free" not in self.slot_state:
            self.count("NO_SLOT")
        elif len(self.commands) >= 8:
            self.count("CMD_FULL")
        else:
            slot = self.slot_state.index("free")
            self.slot_state[slot] = "owned"
            self.slot_done[slot] = False
            self.slot_tag[slot] = tag
            self.tags[tag] = Tag(slot, sched)
            self.commands.append(read_command(slot, addr))

    def take_write(self, slot, addr):
        if not self.write_ready:
            self.count("NOT_READY")
        elif self.busy[slot]:
            self.count("WSLOT_BUSY")
        elif self.mask[slot] != (1 << BEATS) - 1:
            self.count("WSLOT_NOT_FULL")
            self.wdrop = slot
        elif len(self.commands) >= 8:
            self.count("CMD_FULL")
        else:
            self.busy[slot] = True
            self.commands.append(write_command(slot, addr))

    def take_wdata(self, slot, beat, data):
        if not self.write_ready:
            self.count("NOT_READY")
        elif self.busy[slot]:
            self.count("WSLOT_BUSY")
        else:
            self.wdata[slot][beat] = data
            self.mask[slot] |= 1 << beat

    # REGISTERS
    def write_register(self, register, value):
        if register == 0x01:
            self.chain_end = bool(value & 1)
        elif register == 0x02:
            if self.north_offset != value & 0xFFF:
                self.retire_all()
            self.north_offset = value & 0xFFF
        elif register == 0x04:
            for index, name in enumerate(COUNTERS):
                if value >> index & 1:
                    self.status.discard(name)
        elif register == 0x06:
            self.wdrop = None
        elif 0x10 <= register < 0x10 + len(COUNTERS):
            self.counters[COUNTERS[register - 0x10]] = 0

    def read_register(self, register):
        if register == 0x00:
            return 0x4352 << 16 | self.n_tags << 8 | self.mod_id
        if register == 0x01:
            return int(self.chain_end)
        if register == 0x02:
            return self.north_offset
        if register == 0x03:
            return self.frame | self.synced << 16 | self.read_ready << 17 | self.write_ready << 18
        if register == 0x04:
            return sum(1 << index for index, name in enumerate(COUNTERS) if name in self.status)
        if register == 0x05:
            full = sum(1 << slot for slot in range(WRITE_SLOTS) if self.mask[slot] == (1 << BEATS) - 1)
            return sum(1 << slot for slot in range(WRITE_SLOTS) if self.busy[slot]) | full << 16
        if register == 0x06:
            return 0 if self.wdrop is None else 1 << 31 | self.wdrop
        if 0x10 <= register < 0x10 + len(COUNTERS):
            return self.counters[COUNTERS[register - 0x10]]
        return 0

    # MEMORY SIDE
    def issue(self):
        """The controller takes the oldest command; returns it."""
        command = self.commands.pop(0)
        if command >> 62 == 0b01:
            slot = command >> 56 & 0x3F
            self.pending[slot] = True
            self.rows[slot] = [None] * BEATS
            self.beat_count[slot] = 0
        return command

    def beat(self, slot, beat, data):
        if not self.pending[slot]:
            self.count("BEAT_DROP")
            return
        self.rows[slot][beat] = data
        self.beat_count[slot] += 1
        last = self.beat_count[slot] == BEATS
        if last:
            self.pending[slot] = False
        tag = self.slot_tag[slot]
        if tag is not None:
            self.tags[tag].count += 1
        if last:
            if self.slot_state[slot] in ("owned", "sending"):
                self.slot_done[slot] = True
            elif self.slot_state[slot] == "waiting":
                self.slot_state[slot] = "free"

    # RELEASE
    def retire(self, tag):
        slot = self.tags.pop(tag).slot
        self.slot_tag[slot] = None
        self.slot_state[slot] = "free" if self.slot_done[slot] else "waiting"

    def retire_all(self):
        for tag in list(self.tags):
            self.retire(tag)
        self.count("RETIRE_ALL")
        if self.response is not None:
            self.response = None
            self.count("CFG_RSP_DROP")

    def decide(self, target):
        """The decision made three frames ahead of north frame `target`."""
        due = sorted(tag for tag, entry in self.tags.items() if entry.sched == target)
        response_due = self.response is not None and self.response[0] == target
        covered = self.release is not None and self.release["last"] != target and self.release["frames"] > 0
        late = False
        if covered or not due:
            losers = due
            winner = None
        else:
            order = sorted(due, key=lambda tag: (tag - self.head) % self.n_tags)
            winner = order[0]
            losers = order[1:]
        for tag in losers:
            self.retire(tag)
            late = True
        if response_due and (covered or winner is not None):
            self.response = None
            self.count("CFG_RSP_DROP")
        if winner is not None:
            entry = self.tags.pop(winner)
            self.slot_tag[entry.slot] = None
            self.slot_state[entry.slot] = "sending"
            bad = entry.count < BEATS
            late = late or bad
            self.head = (winner + 1) % self.n_tags
            self.release = {"slot": entry.slot, "bad": bad, "first": target, "frames": ROWS, "last": None}
        elif response_due and not covered:
            self.release = {"response": self.response[1], "first": target, "frames": 1, "last": None}
            self.response = None
        if late:
            self.count("LATE")

    def north_slot(self, number):
        """The frame that leaves in north slot `number`, or None to pass nbi through."""
        release = self.release
        if release is not None and release["frames"] > 0 and release["first"] <= number < release["first"] + 16:
            release["frames"] -= 1
            release["last"] = number
            if "response" in release:
                return north_frame(release["response"])
            row = number - release["first"]
            data = release_row([beat or 0 for beat in self.rows.get(release["slot"], [0] * BEATS)], row)
            if release["frames"] == 0:
                slot = release["slot"]
                self.slot_state[slot] = "free" if self.slot_done[slot] else "waiting"
            return north_frame(data, release["bad"])
        return idle_north_frame() if self.chain_end else None


# SELF TEST
def self_test(seed):
    random.seed(seed)
    assert crc16(0, 0) == 0xFFFF
    assert crc16(int.from_bytes(b"123456789", "big"), 72) == 0x29B1
    frame = south_frame(payload(TYPE_READ, 5, tag=3, sched=100, addr=0x1234))
    assert crc16(frame >> 16, 80) == frame & 0xFFFF
    assert len(south_words(frame)) == 4
    assert idle_north_frame() & 0xFFFF == crc16(0, 128) ^ 0xFFFF

    model = ChainRouterModel(mod_id=5)
    model.take_frame(south_frame(payload(TYPE_SYNC, frame=10)))
    assert model.frame == 11 and model.synced
    model.take_frame(south_frame(payload(TYPE_READ, 5, tag=1, sched=model.frame + 3, addr=1)))
    assert model.counters["WINDOW"] == 1
    model.take_frame(south_frame(payload(TYPE_READ, 5, tag=1, sched=model.frame + 1 + 4, addr=1)))
    assert 1 in model.tags
    command = model.issue()
    slot = command >> 56 & 0x3F
    beats = [random.getrandbits(64) for _ in range(BEATS)]
    for beat in random.sample(range(BEATS), BEATS):
        model.beat(slot, beat, beats[beat])
    target = model.tags[1].sched
    model.decide(target)
    assert model.slot_state[slot] == "sending"
    frames = [model.north_slot(target + row) for row in range(ROWS)]
    assert frames[0] >> 16 == release_row(beats, 0)
    assert all(crc16(item >> 16, 128) == item & 0xFFFF for item in frames)
    assert model.slot_state[slot] == "free"

    late = ChainRouterModel(mod_id=5)
    late.take_frame(south_frame(payload(TYPE_SYNC, frame=0)))
    late.take_frame(south_frame(payload(TYPE_READ, 5, tag=2, sched=20, addr=7)))
    command = late.issue()
    slot = command >> 56 & 0x3F
    late.decide(20)
    late_frames = [late.north_slot(20 + row) for row in range(ROWS)]
    assert all(crc16(item >> 16, 128) != item & 0xFFFF for item in late_frames)
    assert late.slot_state[slot] == "waiting"
    for beat in range(BEATS):
        late.beat(slot, beat, 0)
    assert late.slot_state[slot] == "free"
    assert late.counters["LATE"] == 1

    writes = ChainRouterModel(mod_id=5)
    writes.take_frame(south_frame(payload(TYPE_WRITE, 5, slot=2, addr=9)))
    assert writes.counters["WSLOT_NOT_FULL"] == 1 and writes.wdrop == 2
    config = ChainRouterModel(mod_id=5)
    config.take_frame(south_frame(payload(TYPE_SYNC, frame=100)))
    config.take_frame(south_frame(payload(TYPE_CFG_RD, 5, reg=0x00, sched=110)))
    assert config.response is not None and config.response[0] == 110
    config.take_frame(south_frame(payload(TYPE_SYNC, frame=50)))
    assert config.response is None and config.counters["CFG_RSP_DROP"] == 1
    config.take_frame(south_frame(payload(TYPE_CFG_RD, 5, reg=0x00, sched=60)))
    assert config.response is not None and config.counters["CFG_RSP_DROP"] == 1
    config.take_frame(south_frame(payload(TYPE_CFG_WR, 5, reg=0x02, value=7)))
    assert config.response is None and config.counters["CFG_RSP_DROP"] == 2
    print("model self test passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    return self_test(arguments.seed)


if __name__ == "__main__":
    sys.exit(main())
