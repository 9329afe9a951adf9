# ============================================================================
# pde_model.py  Block model: ingress, banks, lanes and engine
# ============================================================================

from collections import namedtuple

import lane
from phasor import tone_product
from records import CONFIG, END, TONE, bank_word, decode_tone, forward_word, packet, record_type

PATHS = 4
CHANNELS = 72
BANK_WORDS = 288
MISSING_LIMIT = 255

GATE_LOW_MASK = (1 << 48) - 1
GATE_HIGH_MASK = ((1 << 24) - 1) << 48

CONFIG_RESET = {
    "gate":            0,
    "peak_factor":     64,
    "noise_factor":    64,
    "min_weight":      16,
    "distance_scale":  15000,
    "distance_offset": 0,
}


class Reset(namedtuple("Reset", "cycles")):
    """Reset marker in a record list."""


Procedure = namedtuple("Procedure", "index sequence bank config path_present words present exact missing")
Result = namedtuple("Result", "procedure paths streams slots packet")


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

def _load_engine():
    try:
        import engine
    except ImportError:
        return None
    return engine


def run_engine(streams, params, lanes=4):
    engine = _load_engine()
    if engine is None:
        raise NotImplementedError("engine model (model/engine.py) is not present")
    return engine.run_engine(streams, params, lanes)


def engine_present():
    return _load_engine() is not None


# ----------------------------------------------------------------------------
# Ingress, phasor unit and banks
# ----------------------------------------------------------------------------

def missing_count(path_present, positions):
    """Positions of the present paths that the procedure left empty, saturated."""
    expected = CHANNELS * bin(path_present).count("1")
    return min(MISSING_LIMIT, expected - len(positions))


class Block:
    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(2)]
        self.exact = [[0j] * BANK_WORDS for _ in range(2)]
        self.reset()

    def reset(self):
        self.config = dict(CONFIG_RESET)
        self.presence = [set(), set()]
        self.filling = 0
        self.sequence = 0
        self.snapshot = None
        self.path_present = 0

    def write_config(self, record):
        index = (record >> 58) & 0xF
        value = record & ((1 << 48) - 1)
        if index == 0:
            self.config["gate"] = (self.config["gate"] & GATE_HIGH_MASK) | (value & GATE_LOW_MASK)
        elif index == 1:
            self.config["gate"] = (self.config["gate"] & GATE_LOW_MASK) | ((value << 48) & GATE_HIGH_MASK)
        elif index == 2:
            self.config["peak_factor"] = value & 0xFF
            self.config["noise_factor"] = (value >> 8) & 0xFF
        elif index == 3:
            self.config["min_weight"] = value & 0x3FF
        elif index == 4:
            self.config["distance_scale"] = value & 0xFFFFFF
        elif index == 5:
            self.config["distance_offset"] = value & 0xFFFFFF

    def write_tone(self, record):
        prod_i, prod_q, quality, channel, path = tone_product(record)
        fields = decode_tone(record)
        if self.snapshot is None:
            self.snapshot = dict(self.config)
        self.path_present |= 1 << path
        if channel < CHANNELS:
            address = (path >> 1) * 2 * CHANNELS + CHANNELS * (path & 1) + channel
            self.banks[self.filling][address] = bank_word(prod_i, prod_q, quality)
            self.exact[self.filling][address] = complex(fields["init_i"], fields["init_q"]) * \
                complex(fields["refl_i"], fields["refl_q"]) / 512
            self.presence[self.filling].add((path, channel))
        return forward_word(prod_i, prod_q, quality, channel, path)

    def close(self, index):
        config = self.snapshot if self.snapshot is not None else dict(self.config)
        bank = self.filling
        words = []
        exact = []
        present = []
        for path in range(PATHS):
            base = (path >> 1) * 2 * CHANNELS + CHANNELS * (path & 1)
            words.append(self.banks[bank][base:base + CHANNELS])
            exact.append(self.exact[bank][base:base + CHANNELS])
            present.append(sum(1 << k for k in range(CHANNELS) if (path, k) in self.presence[bank]))
        missing = missing_count(self.path_present, self.presence[bank])
        procedure = Procedure(index, self.sequence, bank, config, self.path_present, words, present, exact, missing)

        self.filling = 1 - bank
        self.presence[self.filling] = set()
        self.sequence = (self.sequence + 1) % 256
        self.snapshot = None
        self.path_present = 0
        return procedure

    def accept(self, record):
        """Take a tone, configuration or reserved record; return the forwarded product or None."""
        kind = record_type(record)
        if kind == TONE:
            return self.write_tone(record)
        if kind == CONFIG:
            self.write_config(record)
        return None


# ----------------------------------------------------------------------------
# Lanes and engine for one procedure
# ----------------------------------------------------------------------------

def engine_params(procedure):
    config = procedure.config
    return (procedure.sequence, procedure.path_present, config["distance_scale"], config["distance_offset"])


def lane_results(procedure):
    config = procedure.config
    return [lane.lane_path(procedure.words[path], procedure.present[path], config["gate"],
                           config["peak_factor"], config["noise_factor"], config["min_weight"])
            for path in range(PATHS)]


def result_packet(slots, procedure):
    """Packet of the engine's slots, with bits 7:0 of slot 3 replaced by the missing-tone count."""
    return (packet(slots) & ~0xFF) | procedure.missing


def process(procedure, with_engine=True, lanes=4):
    paths = lane_results(procedure)
    streams = [result.stream for result in paths]
    slots = None
    value = None
    if with_engine:
        slots = run_engine(streams, engine_params(procedure), lanes)
        value = result_packet(slots, procedure)
    return Result(procedure, paths, streams, slots, value)


# ----------------------------------------------------------------------------
# Record list
# ----------------------------------------------------------------------------

def run(items, with_engine=True):
    """Run a record list with Reset markers.

    Return (forwarded products, results), one product for each tone record and
    one result for each end record, in order.
    """
    block = Block()
    forwards = []
    procedures = []
    for item in items:
        if isinstance(item, Reset):
            block.reset()
            continue
        if record_type(item) == END:
            procedures.append(block.close(len(procedures)))
            continue
        product = block.accept(item)
        if product is not None:
            forwards.append(product)
    results = [process(procedure, with_engine) for procedure in procedures]
    return forwards, results
