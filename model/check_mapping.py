#!/usr/bin/env python3
# Four-lane bank mapping check

import argparse
import sys
from collections import Counter

POINTS = 1024
STAGES = 10
LANES = 4
GROUPS = 128
BANKS = 4
BANK_WORDS = 128
TWIDDLE_BITS = 9
SHOWN_FAULTS = 4


def digit_sum(value):
    total = 0
    while value:
        total += value & 3
        value >>= 2
    return total


def place_by_word(position):
    word = position >> 1
    return digit_sum(word) % BANKS, word >> 2, position & 1


# Lane bits (a, b) of each stage, as the address generator sets them, and the bank, address and
# half of a position as the crossbar finds them. A fault replaces one of the two.
MAPPING = {
    "lane_bits": {0: (1, 2), 1: (0, 2), 2: (0, 1), 3: (0, 4), 4: (0, 3),
                  5: (0, 6), 6: (0, 5), 7: (0, 8), 8: (0, 7), 9: (0, 8)},
    "place": place_by_word,
}

FAULTS = {
    "stage3-b5": ("lane_bits", {**MAPPING["lane_bits"], 3: (0, 5)}),
    "position-bank": ("place", lambda position: (digit_sum(position) % BANKS, position >> 3, position & 1)),
}


def spread(group, free_bits):
    position = 0
    for index, bit in enumerate(free_bits[:7]):
        position |= ((group >> index) & 1) << bit
    return position


def four_lane_cycle(mapping, stage, group):
    a, b = mapping["lane_bits"][stage]
    free_bits = sorted(set(range(10)) - {stage, a, b})
    base = spread(group, free_bits)
    pairs = []
    for lane in range(LANES):
        upper = base | ((lane & 1) << a) | (((lane >> 1) & 1) << b)
        lower = upper | (1 << stage)
        twiddle = ((upper & ((1 << stage) - 1)) << (TWIDDLE_BITS - stage)) & ((1 << TWIDDLE_BITS) - 1)
        pairs.append((upper, lower, twiddle))
    return pairs


def one_lane_stage(stage):
    # Order the pairs as the one-lane address generator does, a group of four in two cycles
    digit = stage >> 1
    butterflies = set()
    for counter in range(POINTS // 2):
        group = counter >> 1
        pair = counter & 1
        if stage & 1:
            upper_digit, lower_digit = pair, 2 | pair
        else:
            upper_digit, lower_digit = pair << 1, (pair << 1) | 1
        low = group & ((1 << (2 * digit)) - 1)
        high = group >> (2 * digit)
        upper = (high << (2 * digit + 2)) | (upper_digit << (2 * digit)) | low
        lower = (high << (2 * digit + 2)) | (lower_digit << (2 * digit)) | low
        butterflies.add((upper, lower, (upper % (1 << stage)) * 2 ** (9 - stage)))
    return butterflies


def check_cycle(mapping, stage, group, pairs):
    faults = []
    positions = [point for upper, lower, _ in pairs for point in (upper, lower)]
    words = sorted({position >> 1 for position in positions})
    label = f"stage {stage} cycle {group}: words {', '.join(map(str, words))}"

    # Check the positions and the pairs
    if len(set(positions)) != 2 * LANES:
        faults.append(f"{label}: positions {sorted(positions)} not distinct")
    for lane, (upper, lower, _) in enumerate(pairs):
        if upper >= POINTS or lower >= POINTS or upper & (1 << stage) or upper ^ lower != 1 << stage:
            faults.append(f"{label}: lane {lane} pair {upper}, {lower} does not differ in bit {stage} alone")

    # Check that every access is a whole word
    if len(words) != LANES:
        faults.append(f"{label}: {len(words)} words, not {LANES}")
    slots = {}
    for word in words:
        if 2 * word not in positions or 2 * word + 1 not in positions:
            faults.append(f"{label}: word {word} is not accessed whole")
        even = mapping["place"](2 * word)
        odd = mapping["place"](2 * word + 1)
        if even[:2] != odd[:2] or (even[2], odd[2]) != (0, 1):
            faults.append(f"{label}: word {word} split over bank {even[0]} address {even[1]} half {even[2]} "
                          f"and bank {odd[0]} address {odd[1]} half {odd[2]}")
        slots[word] = even[:2]

    # Check the banks of the four words
    banks = [slots[word][0] for word in words]
    if len(set(banks)) != len(banks) or len(set(slots.values())) != len(slots):
        faults.append(f"{label} in banks {', '.join(map(str, banks))} at addresses "
                      f"{', '.join(str(slots[word][1]) for word in words)}")
    return faults, words


def check_stage(mapping, stage):
    faults = []
    covered = Counter()
    butterflies = set()
    differ = 0
    for group in range(GROUPS):
        pairs = four_lane_cycle(mapping, stage, group)
        cycle_faults, words = check_cycle(mapping, stage, group, pairs)
        faults += cycle_faults
        for upper, lower, twiddle in pairs:
            covered.update((upper, lower))
            butterflies.add((upper, lower, twiddle))
        for word in words:
            differ |= word ^ words[0]

    # Check coverage over the stage
    missing = [position for position in range(POINTS) if covered[position] == 0]
    repeated = [position for position, count in covered.items() if count > 1]
    if missing or repeated:
        faults.append(f"stage {stage}: {len(missing)} positions missed (first {missing[:4]}), "
                      f"{len(repeated)} taken twice (first {sorted(repeated)[:4]})")

    # Compare butterflies and twiddles with one lane
    reference = one_lane_stage(stage)
    if butterflies != reference:
        extra = sorted(butterflies - reference)[:2]
        absent = sorted(reference - butterflies)[:2]
        faults.append(f"stage {stage}: {len(butterflies - reference)} butterflies or twiddles differ from "
                      f"one lane (four lanes {extra}, one lane {absent})")
    return faults, differ, len(butterflies & reference)


def check_banks(mapping):
    faults = []
    addresses = {bank: Counter() for bank in range(BANKS)}
    slots = Counter()
    for position in range(POINTS):
        bank, address, half = mapping["place"](position)
        slots[(bank, address, half)] += 1
        if half == 0:
            addresses.setdefault(bank, Counter())[address] += 1
    for bank, used in sorted(addresses.items()):
        if sorted(used) != list(range(BANK_WORDS)) or any(count != 1 for count in used.values()):
            high = [address for address in used if address >= BANK_WORDS]
            faults.append(f"bank {bank}: {len(used)} addresses, {len(high)} with bit 7 set, "
                          f"{sum(count > 1 for count in used.values())} used twice")
    shared = [slot for slot, count in slots.items() if count > 1]
    if shared:
        faults.append(f"{len(shared)} bank, address and half slots hold more than one point (first {shared[0]})")
    return faults


def bit_names(mask):
    return ", ".join(f"w[{bit}]" for bit in range(8, -1, -1) if mask >> bit & 1)


def main():
    parser = argparse.ArgumentParser(description="Check the four-lane bank mapping over every stage and cycle.")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="replace the mapping with a wrong one")
    options = parser.parse_args()

    # Swap in a wrong mapping
    mapping = dict(MAPPING)
    if options.fault:
        key, replacement = FAULTS[options.fault]
        mapping[key] = replacement
        print(f"check_mapping: fault {options.fault} replaces the {key} mapping", flush=True)

    # Check every stage
    faults = []
    matched = 0
    for stage in range(STAGES):
        stage_faults, differ, same = check_stage(mapping, stage)
        matched += same
        a, b = mapping["lane_bits"][stage]
        state = "ok" if not stage_faults else f"{len(stage_faults)} faults"
        print(f"stage {stage}: bits s = {stage}, a = {a}, b = {b}; words differ in {bit_names(differ)}; "
              f"{same} butterflies as one lane; {state}", flush=True)
        for line in stage_faults[:SHOWN_FAULTS]:
            print(f"  {line}", flush=True)
        if len(stage_faults) > SHOWN_FAULTS:
            print(f"  and {len(stage_faults) - SHOWN_FAULTS} more", flush=True)
        faults += stage_faults

    # Check each bank's addresses
    bank_faults = check_banks(mapping)
    print(f"banks: {BANKS} per buffer, addresses 0 to {BANK_WORDS - 1}; "
          f"{'ok' if not bank_faults else f'{len(bank_faults)} faults'}", flush=True)
    for line in bank_faults:
        print(f"  {line}", flush=True)
    faults += bank_faults

    if faults:
        print(f"check_mapping: FAIL, {len(faults)} faults, first: {faults[0]}", flush=True)
        return 1
    print(f"check_mapping: PASS, {STAGES} stages x {GROUPS} cycles, four whole words in four banks in every "
          f"cycle, {matched} butterflies with the one-lane twiddles, {POINTS} points on their own bank, "
          f"address and half", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
