from dataclasses import dataclass
from functools import lru_cache

WINDOW_SIZE = 36
ORIGIN = 12
RANGE = 8
TEMPLATE_SAMPLES = 128
SAMPLES_PER_BEAT = 12
WINDOW_BEATS = 108
TEMPLATE_BEATS = 11

RMEAN = {64: 1024, 96: 683, 128: 512}
RDIV = [0] + [(2**16 + d // 2) // d for d in range(1, 64)]
RESET_DISTANCE = [4 * k for k in range(9)]
RESET_CONTROL = 1

# size code to (width, height)
SIZES = {0: (8, 8), 1: (8, 16), 2: (16, 8), 3: (16, 16)}

DIAMOND = [(0, -2), (1, -1), (2, 0), (1, 1), (0, 2), (-1, 1), (-2, 0), (-1, -1)]
CROSS = [(0, -1), (1, 0), (0, 1), (-1, 0)]


# template layout

def template_index(row, column):
    if row < 0:
        return 16 * (row + 4) + column
    return 64 + 4 * row + (column + 4)


@lru_cache(maxsize=None)
def template_positions(width, height):
    positions = []
    for row in range(-4, 0):
        for column in range(width):
            positions.append((row, column))
    for row in range(height):
        for column in range(-4, 0):
            positions.append((row, column))
    return tuple(positions)


def template_values(template, width, height):
    return [template[template_index(row, column)] for row, column in template_positions(width, height)]


def reference_values(window, width, height, x, y):
    return [window[ORIGIN + y + row][ORIGIN + x + column] for row, column in template_positions(width, height)]


# cost

def mean_term(template_sum, reference_sum, count):
    difference = template_sum - reference_sum
    return (difference * RMEAN[count] + 2**15) >> 16


def cost(template, window, width, height, x, y, distance, ic):
    targets = template_values(template, width, height)
    references = reference_values(window, width, height, x, y)
    mean = 0
    if ic:
        mean = mean_term(sum(targets), sum(references), len(targets))
    total = 0
    for target, reference in zip(targets, references):
        total += abs(target - reference - mean)
    return total + distance[abs(x)] + distance[abs(y)]


# search

@dataclass
class SearchResult:
    x: int
    y: int
    cost: int
    diamond_steps: int
    path: list
    costed: list


def step(center, center_cost, pattern, visited, evaluate):
    best = center
    best_cost = center_cost
    points = []
    for dx, dy in pattern:
        point = (center[0] + dx, center[1] + dy)
        if abs(point[0]) > RANGE or abs(point[1]) > RANGE:
            continue
        if point in visited:
            continue
        visited.add(point)
        points.append(point)
        point_cost = evaluate(point)
        if point_cost < best_cost:
            best = point
            best_cost = point_cost
    return best, best_cost, points


def search(template, window, width, height, distance, ic):
    def evaluate(point):
        return cost(template, window, width, height, point[0], point[1], distance, ic)

    center = (0, 0)
    center_cost = evaluate(center)
    visited = {center}
    costed = [[center]]
    path = [center]
    diamond_steps = 0
    while True:
        diamond_steps += 1
        best, best_cost, points = step(center, center_cost, DIAMOND, visited, evaluate)
        costed.append(points)
        if best == center:
            break
        center = best
        center_cost = best_cost
        path.append(center)
        if abs(center[0]) == RANGE or abs(center[1]) == RANGE:
            break
    center, center_cost, points = step(center, center_cost, CROSS, visited, evaluate)
    costed.append(points)
    return SearchResult(center[0], center[1], center_cost, diamond_steps, path, costed)


# compensation

def compensation(references, targets):
    count = len(references)
    sum_x = sum(references)
    sum_y = sum(targets)
    sum_xx = sum(value * value for value in references)
    sum_xy = sum(x * y for x, y in zip(references, targets))
    numerator = count * sum_xy - sum_x * sum_y
    denominator = count * sum_xx - sum_x * sum_x
    if denominator == 0:
        scale = 32
    else:
        shift = max(0, denominator.bit_length() - 6)
        denominator_short = denominator >> shift
        numerator_short = numerator >> shift
        if numerator_short < 0:
            scale = 0
        else:
            scale = min(127, (min(numerator_short, 511) * RDIV[denominator_short] + 2**10) >> 11)
    offset = ((32 * sum_y - scale * sum_x) * RMEAN[count] + 2**20) >> 21
    offset = max(-1024, min(1023, offset))
    return scale, offset


# one list of one cu

@dataclass
class ListResult:
    list_index: int
    x: int
    y: int
    cost: int
    scale: int
    offset: int
    diamond_steps: int
    search: SearchResult


def refine(template, window, size, ic, distance, list_index=0):
    width, height = SIZES[size]
    found = search(template, window, width, height, distance, ic)
    scale = 32
    offset = 0
    if ic:
        references = reference_values(window, width, height, found.x, found.y)
        targets = template_values(template, width, height)
        scale, offset = compensation(references, targets)
    return ListResult(list_index, found.x, found.y, found.cost, scale, offset, found.diamond_steps, found)


# commands and results

@dataclass
class Command:
    tag: int
    size: int
    l0: bool
    l1: bool
    ic: bool

    def lists(self):
        return [index for index, active in enumerate((self.l0, self.l1)) if active]


def pack_command(command):
    word = command.tag & 0xFFFF
    word |= (command.size & 3) << 16
    word |= int(command.l0) << 18
    word |= int(command.l1) << 19
    word |= int(command.ic) << 20
    return word


def unpack_command(word):
    return Command(word & 0xFFFF, (word >> 16) & 3, bool(word >> 18 & 1), bool(word >> 19 & 1), bool(word >> 20 & 1))


def pack_result(tag, result):
    word = tag & 0xFFFF
    word |= (result.list_index & 1) << 16
    word |= (result.x & 0x1F) << 17
    word |= (result.y & 0x1F) << 22
    word |= (result.cost & 0x7FFFF) << 27
    word |= (result.scale & 0x7F) << 46
    word |= (result.offset & 0x7FF) << 53
    return word


def signed(value, bits):
    if value >> (bits - 1) & 1:
        return value - (1 << bits)
    return value


def unpack_result(word):
    return {
        "tag": word & 0xFFFF,
        "list": word >> 16 & 1,
        "dx": signed(word >> 17 & 0x1F, 5),
        "dy": signed(word >> 22 & 0x1F, 5),
        "cost": word >> 27 & 0x7FFFF,
        "scale": word >> 46 & 0x7F,
        "offset": signed(word >> 53 & 0x7FF, 11),
    }


def run_commands(commands, templates, windows, distance):
    """Return the result words and list results of the commands in order.

    templates holds one template per command, and windows[l] the windows of list l in the
    order of the commands that use it.
    """
    words = []
    results = []
    used = [0, 0]
    for command, template in zip(commands, templates):
        for list_index in command.lists():
            window = windows[list_index][used[list_index]]
            used[list_index] += 1
            result = refine(template, window, command.size, command.ic, distance, list_index)
            results.append(result)
            words.append(pack_result(command.tag, result))
    return words, results


# stream beats

def pack_beat(samples, sideband=0):
    word = 0
    for index, sample in enumerate(samples):
        word |= (sample & 0x3FF) << (10 * index)
    return word | (sideband << 120)


def window_beats(window, list_index):
    beats = []
    for row in range(WINDOW_SIZE):
        for part in range(3):
            samples = window[row][12 * part:12 * part + 12]
            beats.append((0, pack_beat(samples, list_index & 1)))
    beats[-1] = (1, beats[-1][1])
    return beats


def template_beats(template):
    beats = []
    for start in range(0, TEMPLATE_SAMPLES, SAMPLES_PER_BEAT):
        beats.append((0, pack_beat(template[start:start + SAMPLES_PER_BEAT])))
    beats[-1] = (1, beats[-1][1])
    return beats


def unpack_beat(word):
    return [word >> (10 * index) & 0x3FF for index in range(SAMPLES_PER_BEAT)]


# registers

def distance_registers(distance):
    return [
        distance[0] | distance[1] << 16,
        distance[2] | distance[3] << 16,
        distance[4] | distance[5] << 16,
        distance[6] | distance[7] << 16,
        distance[8],
    ]


def config_word(distance, control):
    word = 0
    for index, entry in enumerate(distance):
        word |= (entry & 0xFFF) << (12 * index)
    return word | (control & 1) << 108
