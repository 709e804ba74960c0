from collections import namedtuple

GRANULES = 32
INDEX_BITS = 5
BANKS = 16

Conflict = namedtuple("Conflict", "stage switch winner loser")
Outcome = namedtuple("Outcome", "arrived conflicts dropped")
Element = namedtuple("Element", "lane bank source destination")


# STAGE ORDER

def stage_bits(bits=INDEX_BITS):
    return [stage if stage < bits else 2 * (bits - 1) - stage for stage in range(2 * bits - 1)]


def mirrored_stage_bits(bits=INDEX_BITS):
    return [bits - 1 - stage if stage < bits else stage - bits + 1 for stage in range(2 * bits - 1)]


# NETWORK

class Network:

    def __init__(self, bits=INDEX_BITS, order=None, steer=None):
        self.bits = bits
        self.size = 1 << bits
        self.order = list(order) if order is not None else stage_bits(bits)
        self.steer = list(steer) if steer is not None else self.order
        self.stages = len(self.order)
        self.middle = bits - 1
        self.input_half = range(0, bits)
        self.output_half = range(self.middle, self.stages)

    def switching(self, stage, routed, pairs):
        # Pairs hold the bit-0 stages straight so that both words of an element stay together.
        return stage in routed and not (pairs and self.order[stage] == 0)

    def route(self, destinations, routed, first=0, pairs=False, priority=None):
        size = self.size
        rank = priority if priority is not None else list(range(size))
        occupant = [position if destinations[position] is not None else None for position in range(size)]
        conflicts = []
        dropped = set()

        for stage in range(first, self.stages):
            if not self.switching(stage, routed, pairs):
                continue
            step = 1 << self.order[stage]
            steer = self.steer[stage]
            moved = [None] * size
            for low in range(size):
                if low & step:
                    continue
                high = low | step
                ahead = occupant[low]
                behind = occupant[high]
                if ahead is None:
                    ahead, behind = behind, None
                if ahead is None:
                    continue
                if behind is not None and rank[behind] < rank[ahead]:
                    ahead, behind = behind, ahead
                side = (destinations[ahead] >> steer) & 1
                moved[high if side else low] = ahead
                if behind is None:
                    continue
                if (destinations[behind] >> steer) & 1 == side:
                    conflicts.append(Conflict(stage, low, ahead, behind))
                    dropped.add(behind)
                else:
                    moved[low if side else high] = behind
            occupant = moved

        return Outcome(occupant, conflicts, dropped)

    def path(self, source, destination, routed, first=0, pairs=False):
        positions = []
        position = source
        for stage in range(first, self.stages):
            if self.switching(stage, routed, pairs):
                step = 1 << self.order[stage]
                if (destination >> self.steer[stage]) & 1:
                    position |= step
                else:
                    position &= ~step
            positions.append((stage, position))
        return positions

    # OPERATIONS

    def rotation(self, amount, pairs=False):
        shift = 2 * amount if pairs else amount
        return [(position + shift) % self.size for position in range(self.size)]

    def compression(self, mask, offset, pairs=False):
        destinations = [None] * self.size
        rank = offset
        if pairs:
            for element in range(self.size // 2):
                if (mask >> (2 * element)) & 1:
                    destinations[2 * element] = (2 * rank) % self.size
                    destinations[2 * element + 1] = (2 * rank + 1) % self.size
                    rank += 1
        else:
            for lane in range(self.size):
                if (mask >> lane) & 1:
                    destinations[lane] = rank % self.size
                    rank += 1
        return destinations

    def rotate(self, amount, pairs=False):
        destinations = self.rotation(amount, pairs)
        return destinations, self.route(destinations, self.output_half, 0, pairs)

    def compress(self, mask, offset, pairs=False):
        destinations = self.compression(mask, offset, pairs)
        return destinations, self.route(destinations, self.input_half, 0, pairs)

    def gather(self, elements, pairs=False, priority=None):
        destinations = [None] * self.size
        rank = [0] * self.size
        for order, element in enumerate(elements):
            key = priority[order] if priority is not None else (0, element.destination)
            words = (0, 1) if pairs else (0,)
            for word in words:
                if destinations[element.source + word] is not None:
                    raise ValueError("two grants enter at granule %d" % (element.source + word))
                destinations[element.source + word] = element.destination + word
                rank[element.source + word] = key
        outcome = self.route(destinations, self.output_half, self.middle, pairs, rank)
        delivered = []
        for element in elements:
            words = (0, 1) if pairs else (0,)
            arrived = [outcome.arrived[element.destination + word] == element.source + word for word in words]
            if any(arrived) != all(arrived):
                raise AssertionError("words of the pair at granule %d split" % element.source)
            delivered.append(all(arrived))
        return delivered, outcome


NETWORK = Network()


# GATHER BEATS

def gather_elements(indices, sew64, vlmax, mask=None):
    # Out-of-range and masked-off lanes take no grant, so they never meet anything.
    elements = []
    lanes = range(0, GRANULES, 2) if sew64 else range(GRANULES)
    for lane in lanes:
        index = indices[lane]
        if index >= vlmax:
            continue
        if mask is not None and not (mask >> lane) & 1:
            continue
        if sew64:
            bank = index % BANKS
            source = 2 * bank
        else:
            source = index % GRANULES
            bank = source // 2
        elements.append(Element(lane, bank, source, lane))
    return elements


def meeting_conflicts(elements, sew64, network=NETWORK):
    # Two elements can share a grant cycle unless they share a lane or a bank. Each
    # element's path is fixed by its source and destination, so a cycle's grants pass
    # without a conflict exactly when no two of them share a switch output.
    found = []
    users = {}
    for element in elements:
        for node in network.path(element.source, element.destination, network.output_half, network.middle, sew64):
            users.setdefault(node, []).append(element)

    # One witness per switch output
    for node, passing in sorted(users.items()):
        if len({element.lane for element in passing}) < 2 or len({element.bank for element in passing}) < 2:
            continue
        one = passing[0]
        apart = [element for element in passing if element.lane != one.lane and element.bank != one.bank]
        if apart:
            found.append((node, one, apart[0]))
            continue
        other_lane = next(element for element in passing if element.lane != one.lane)
        other_bank = next(element for element in passing if element.bank != one.bank)
        found.append((node, other_lane, other_bank))
    return found


def gather_conflicts(beats, sew64, vlmax, masks=None, network=NETWORK):
    reasons = []
    limit = 1 if sew64 else 2
    everything = []

    for number, indices in enumerate(beats):
        if len(indices) != GRANULES:
            raise ValueError("a gather beat has %d indices, not %d" % (len(indices), GRANULES))
        mask = masks[number] if masks is not None else None
        elements = gather_elements(indices, sew64, vlmax, mask)
        reads = {}
        for element in elements:
            reads[element.bank] = reads.get(element.bank, 0) + 1
        for bank, count in sorted(reads.items()):
            if count > limit:
                reasons.append("beat %d reads bank %d %d times" % (number, bank, count))
        everything.extend(elements)

    for (stage, position), one, other in meeting_conflicts(everything, sew64, network):
        reasons.append("lanes %d and %d meet after stage %d at granule %d" % (one.lane, other.lane, stage, position))
    return reasons


def gather_beat_conflict_free(indices, sew64, vlmax, mask=None):
    return not gather_conflicts([indices], sew64, vlmax, None if mask is None else [mask])


def gather_stream_conflict_free(beats, sew64, vlmax, masks=None):
    return not gather_conflicts(beats, sew64, vlmax, masks)
