"""The whole detector: bursts and register accesses in, report words and counters out."""

from cid import codegen
from cid import demod
from cid import slice as cid_slice
from cid import top

BURST_LENGTH = 512
CARRIERS = 8
SLICES = 4

ID_VALUE = 0x43494402
THRESHOLD_RESET = 0x0500
COUNTER_MASK = 0xFFFFFFFF

COUNTER_ADDRESSES = {
    0x0C0: "COUNT_BURSTS",
    0x0C4: "COUNT_BAD",
    0x0C8: "COUNT_REPORTS",
    0x0CC: "COUNT_DROPPED",
    0x0D0: "COUNT_UNLOCK",
}


def default_slice_words():
    """Reset values of settings words 0 to 7."""
    words = [codegen.DEFAULT_WORD0, codegen.DEFAULT_WORD1]
    words += [value & 0xFFFFFFFF for value in demod.default_settings()[:6]]
    return words


class ApbRegisters:
    """The pclk copy of the settings, with the reset values of the interface."""

    def __init__(self):
        self.control = 0
        self.threshold = THRESHOLD_RESET
        self.slice_words = default_slice_words()
        self.applied = self.slice_words[0:2]
        self.carriers = [0] * CARRIERS


def merge(old, data, strobe):
    mask = 0
    for byte in range(4):
        if (strobe >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return (old & ~mask) | (data & mask)


class Core:
    """Everything that rst_n clears."""

    def __init__(self):
        self.dispatched = 0
        self.counts = [0] * CARRIERS
        self.fresh = [True] * CARRIERS
        self.floors = [top.CarrierFloor() for _ in range(CARRIERS)]
        self.carrier_bad = [False] * CARRIERS
        self.psums = [[(0, 0)] * top.CODE_PHASES for _ in range(CARRIERS)]
        self.counters = {name: 0 for name in COUNTER_ADDRESSES.values()}
        self.queue = []
        self.dropped = False


def run(events, lanes=32):
    """Run the detector over events in arrival order and return what it sends.

    Event kinds:

    * ``burst``: ``tag``, ``i`` and ``q`` (lists of equal length) and
      ``malformed`` ("none", "short", "long" or "cut"). A cut burst is the
      list of samples up to the next burst's first flag. It is marked bad by
      the slice when its length is not 512 and by the top when it is.
      Bursts of a disabled carrier are discarded and take no dispatch slot.
    * ``apb_write``: ``address``, ``data``, optional ``strobe`` (default
      0xF). It takes effect before the next burst is dispatched, so the
      testbench must let the settings cross first.
    * ``apb_read``: ``address``; the value and error flag are appended to
      the result's ``reads`` unless ``record`` is False. Counters read their
      value at that point, and a read of STATUS clears its drop flag.
    * ``core_reset``: optional ``lost`` (default 0), the number of the last
      dispatched bursts that were still inside the core and whose dumps
      therefore never commit. Queued reports not yet taken are cleared.
    * ``apb_reset``: the registers return to their reset values and the
      defaults reach the core, so every carrier is disabled and restarts.
    * ``rpt_ready``: ``value`` 0 or 1. While 0, reports stay in the
      256-entry queue and a report committed to a full queue is dropped,
      which sets the drop flag, STATUS [3].
      At 1 (the default) every queued report leaves.
    * ``rpt_take``: ``count`` reports leave from the head of the queue
      while rpt_ready is otherwise held at 0.

    Rules that follow the interface page: a burst is the first of its
    integration when its carrier's count is 0 and the dump when the count
    equals the length minus 1. A write to CARRIER[c] (whatever its value)
    restarts carrier c, a write to CODE_APPLY restarts every carrier, and the
    first dump after a restart discards the floor and counts its dump as 0.
    THRESHOLD is read when a dump commits, which in the design is a few
    thousand cycles after its last burst was dispatched. A drop in the cycle
    in which a STATUS read takes its value belongs after that read.

    Returns ``reports`` (words in the order they leave), ``counters`` (by
    register name), ``dumps`` (one record per commit), ``bursts`` (one
    record per dispatched burst), ``reads``, ``queued``, ``irq`` and
    ``dropped`` (the drop flag).
    """
    registers = ApbRegisters()
    core = Core()
    ready = True
    reports = []
    dumps = []
    bursts = []
    reads = []
    report_owner = []

    def restart(carrier):
        core.counts[carrier] = 0
        core.fresh[carrier] = True

    def deliver(word, burst_index):
        if len(core.queue) >= top.QUEUE_DEPTH:
            core.counters["COUNT_DROPPED"] = (core.counters["COUNT_DROPPED"] + 1) & COUNTER_MASK
            core.dropped = True
            return
        core.counters["COUNT_REPORTS"] = (core.counters["COUNT_REPORTS"] + 1) & COUNTER_MASK
        core.queue.append((word, burst_index))
        if ready:
            flush()

    def flush():
        for word, burst_index in core.queue:
            reports.append(word)
            report_owner.append(burst_index)
        core.queue.clear()

    def take(count):
        if ready or count > len(core.queue):
            raise ValueError("cannot take %d of %d queued reports" % (count, len(core.queue)))
        for word, burst_index in core.queue[:count]:
            reports.append(word)
            report_owner.append(burst_index)
        del core.queue[:count]

    def status():
        queued = len(core.queue)
        value = 1
        value |= int(queued == 0) << 1
        value |= int(queued >= top.QUEUE_DEPTH) << 2
        value |= int(core.dropped) << 3
        value |= queued << 4
        return value

    def dispatch(event):
        carrier = event["tag"] & 0x7
        setting = registers.carriers[carrier]
        if not setting & 1:
            return
        length = ((setting >> 8) & 0xFF) + 1
        first = core.counts[carrier] == 0
        dump = core.counts[carrier] == length - 1
        fresh = core.fresh[carrier]
        core.counts[carrier] = 0 if dump else core.counts[carrier] + 1
        if dump:
            core.fresh[carrier] = False
        index = core.dispatched
        core.dispatched += 1
        core.counters["COUNT_BURSTS"] = (core.counters["COUNT_BURSTS"] + 1) & COUNTER_MASK

        words = list(registers.applied) + list(registers.slice_words[2:8])
        samples_i = list(event["i"])
        samples_q = list(event["q"])
        result = cid_slice.run_burst(samples_i, samples_q, words, carrier, int(dump), lanes)
        cut_at_length = event.get("malformed", "none") == "cut" and len(samples_i) == BURST_LENGTH
        bad = bool(result["bad"]) or cut_at_length
        if bad:
            core.counters["COUNT_BAD"] = (core.counters["COUNT_BAD"] + 1) & COUNTER_MASK
        if result["unlock"]:
            core.counters["COUNT_UNLOCK"] = (core.counters["COUNT_UNLOCK"] + 1) & COUNTER_MASK

        core.carrier_bad[carrier] = bad if first else (core.carrier_bad[carrier] or bad)
        dump_bad = core.carrier_bad[carrier]

        psum = core.psums[carrier]
        totals = []
        for header, sums in result["passes"]:
            pass_index = ((header >> 40) & 0xF) | (((header >> 33) & 1) << 4)
            for lane, beat in enumerate(sums):
                phase = pass_index * lanes + lane
                sum_i = top.to_signed(beat >> 22, 22)
                sum_q = top.to_signed(beat, 22)
                if bad:
                    rotated = (0, 0)
                else:
                    rotated = top.derotate(sum_i, sum_q, result["cos"], result["sin"])
                total = top.accumulate(psum[phase], rotated, first)
                if dump:
                    totals.append(total)
                    psum[phase] = (0, 0)
                else:
                    psum[phase] = total

        bursts.append({
            "index": index,
            "slice": index % SLICES,
            "carrier": carrier,
            "first": first,
            "dump": dump,
            "bad": bad,
            "unlock": bool(result["unlock"]),
            "cos": result["cos"],
            "sin": result["sin"],
        })

        if dump:
            powers = [top.power(i, q) for i, q in totals]
            word, record = top.commit(core.floors[carrier], carrier, powers, dump_bad, fresh,
                                      registers.threshold & 0x3FFF)
            record["burst"] = index
            dumps.append(record)
            if word is not None:
                deliver(word, index)

    def write(address, data, strobe):
        address &= 0xFFC
        if address == 0x004:
            registers.control = merge(registers.control, data, strobe) & 0x1
        elif address == 0x010:
            registers.threshold = merge(registers.threshold, data, strobe) & 0x3FFF
        elif 0x040 <= address <= 0x05C:
            word = (address - 0x040) >> 2
            registers.slice_words[word] = merge(registers.slice_words[word], data, strobe)
        elif address == 0x060:
            registers.applied = registers.slice_words[0:2]
            for carrier in range(CARRIERS):
                restart(carrier)
        elif 0x080 <= address <= 0x09C:
            carrier = (address - 0x080) >> 2
            registers.carriers[carrier] = merge(registers.carriers[carrier], data, strobe) & 0xFF01
            restart(carrier)
        else:
            return True
        return False

    def read(address):
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE, False
        if address == 0x004:
            return registers.control, False
        if address == 0x008:
            value = status()
            core.dropped = False
            return value, False
        if address == 0x010:
            return registers.threshold, False
        if 0x040 <= address <= 0x05C:
            return registers.slice_words[(address - 0x040) >> 2], False
        if address == 0x060:
            return 0, False
        if address in (0x064, 0x068):
            return registers.applied[(address - 0x064) >> 2], False
        if 0x080 <= address <= 0x09C:
            return registers.carriers[(address - 0x080) >> 2], False
        if address in COUNTER_ADDRESSES:
            return core.counters[COUNTER_ADDRESSES[address]], False
        return 0, True

    for event in events:
        kind = event["kind"]
        if kind == "burst":
            dispatch(event)
        elif kind == "apb_write":
            write(event["address"], event["data"], event.get("strobe", 0xF))
        elif kind == "apb_read":
            value, error = read(event["address"])
            if event.get("record", True):
                reads.append({"address": event["address"], "data": value, "error": error})
        elif kind == "core_reset":
            lost = event.get("lost", 0)
            if lost:
                lost_bursts = set(range(core.dispatched - lost, core.dispatched))
                keep = [n for n, owner in enumerate(report_owner) if owner not in lost_bursts]
                reports[:] = [reports[n] for n in keep]
                report_owner[:] = [report_owner[n] for n in keep]
                dumps[:] = [record for record in dumps if record["burst"] not in lost_bursts]
            core = Core()
        elif kind == "apb_reset":
            registers = ApbRegisters()
            for carrier in range(CARRIERS):
                restart(carrier)
        elif kind == "rpt_ready":
            ready = bool(event["value"])
            if ready:
                flush()
        elif kind == "rpt_take":
            take(event["count"])
        else:
            raise ValueError("unknown event kind " + repr(kind))

    if ready:
        flush()

    return {
        "reports": reports,
        "counters": dict(core.counters),
        "dumps": dumps,
        "bursts": bursts,
        "reads": reads,
        "queued": [word for word, _ in core.queue],
        "irq": bool(registers.control & 1) and bool(core.queue),
        "dropped": core.dropped,
    }
