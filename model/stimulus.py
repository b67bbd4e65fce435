"""Pin stimulus builder for the model's tests and the vector generator."""

from mlse_model import (COMMIT, FIRST_TRANSFER_DELAY, NOP, READ, RESPONSE_DELAY, TILES, WRITE, MASK64,
                        PinInputs, lane_word, packet_header)


class Stimulus:
    def __init__(self, tiles=TILES):
        self.tiles = tiles
        self.pins = []

    def __len__(self):
        return len(self.pins)

    def at(self, cycle):
        while len(self.pins) <= cycle:
            self.pins.append(PinInputs(sample_data=[0] * self.tiles))
        return self.pins[cycle]

    def extend(self, cycles):
        if cycles > 0:
            self.at(cycles - 1)

    # Reset

    def reset(self, cycle, length):
        """Holds rst_n low for length cycles from cycle and returns r, the first cycle sampled high."""
        for low in range(cycle, cycle + length):
            self.at(low).rst_n = 0
        self.at(cycle + length)
        return cycle + length

    def start(self, length=5, tag=0):
        """Reset from cycle 0, then the host's NOP in the first accepting cycle.

        Returns the first cycle after the RESYNC response, from which the host sends packets.
        """
        release = self.reset(0, length)
        self.nop(release + FIRST_TRANSFER_DELAY, tag)
        return release + FIRST_TRANSFER_DELAY + RESPONSE_DELAY + 1

    def shift(self, cycle, length, rng=None):
        """Scan shift for length cycles from cycle, with every functional input 0 or, given rng, random.

        Returns the first cycle after the shift.
        """
        for shifting in range(cycle, cycle + length):
            pins = self.at(shifting)
            pins.scan_shift = 1
            if rng is not None:
                pins.sample_valid = int(rng.integers(0, 1 << self.tiles))
                pins.sample_window_start = int(rng.integers(0, 1 << self.tiles))
                pins.sample_data = [int(value) for value in rng.integers(0, 1 << 32, self.tiles)]
                pins.config_valid = int(rng.integers(0, 2))
                pins.config_last = int(rng.integers(0, 2))
                pins.config_data = int(rng.integers(0, 1 << 63)) << 1 | int(rng.integers(0, 2))
        return cycle + length

    # Configuration

    def beat(self, cycle, data, last):
        pins = self.at(cycle)
        if pins.config_valid:
            raise ValueError(f"two beats in cycle {cycle}")
        pins.config_valid = 1
        pins.config_last = int(last)
        pins.config_data = data & MASK64

    def packet(self, cycle, beats, gaps=()):
        """Places the beats from cycle on, gaps[i] empty cycles after beat i, and returns the last cycle."""
        for index, data in enumerate(beats):
            self.beat(cycle, data, index == len(beats) - 1)
            if index < len(beats) - 1:
                cycle += 1 + (gaps[index] if index < len(gaps) else 0)
        return cycle

    def nop(self, cycle, tag=0, address=0):
        return self.packet(cycle, [packet_header(NOP, tag, address)])

    def write(self, cycle, address, word, tag=0, gap=0):
        return self.packet(cycle, [packet_header(WRITE, tag, address), word], [gap])

    def commit(self, cycle, tag=0):
        return self.packet(cycle, [packet_header(COMMIT, tag)])

    def read(self, cycle, address, tag=0):
        return self.packet(cycle, [packet_header(READ, tag, address)])

    def write_bank(self, cycle, bank_bits, tag=0):
        """Writes both shadow words in four cycles and returns the next free cycle."""
        self.write(cycle, 0, bank_bits & MASK64, tag)
        self.write(cycle + 2, 1, bank_bits >> 64 & MASK64, tag + 1)
        return cycle + 4

    # Lanes

    def pair(self, lane, cycle, sample, window_start=False):
        pins = self.at(cycle)
        if pins.sample_valid >> lane & 1:
            raise ValueError(f"two pairs on lane {lane} in cycle {cycle}")
        pins.sample_valid |= 1 << lane
        if window_start:
            pins.sample_window_start |= 1 << lane
        pins.sample_data[lane] = lane_word(sample)

    def flag(self, lane, cycle):
        """Window start without a valid pair."""
        self.at(cycle).sample_window_start |= 1 << lane

    def pairs(self, lane, cycles, samples, window_start=2):
        """Places samples in the given cycles, with window start on the first window_start of them."""
        for index, (cycle, sample) in enumerate(zip(cycles, samples)):
            self.pair(lane, cycle, sample, index < window_start)
        return cycles[len(samples) - 1] + 1 if samples else None

    def full_rate(self, lane, cycle, samples, window_start=2):
        """Places samples in consecutive cycles from cycle and returns the next free cycle."""
        return self.pairs(lane, range(cycle, cycle + len(samples)), samples, window_start)

    def scramble_idle(self, rng, lanes=None, config=True):
        """Random data on empty lane slots and on configuration cycles without a beat, outside shifts."""
        lanes = range(self.tiles) if lanes is None else lanes
        for pins in self.pins:
            if pins.scan_shift:
                continue
            for lane in lanes:
                if not pins.sample_valid >> lane & 1:
                    pins.sample_data[lane] = int(rng.integers(0, 1 << 32))
            if config and not pins.config_valid:
                pins.config_data = int(rng.integers(0, 1 << 63)) << 1 | int(rng.integers(0, 2))
