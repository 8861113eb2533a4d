import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tmr_model as model

ZERO_DISTANCE = [0] * 9


def window_from(function):
    return [[function(row, column) for column in range(model.WINDOW_SIZE)] for row in range(model.WINDOW_SIZE)]


def template_at(window, size, x, y, change=lambda value: value):
    width, height = model.SIZES[size]
    template = [0] * model.TEMPLATE_SAMPLES
    for row, column in model.template_positions(width, height):
        template[model.template_index(row, column)] = change(window[model.ORIGIN + y + row][model.ORIGIN + x + column])
    return template


def bowl(row, column):
    return min(1023, 3 * (row - 20) ** 2 + 2 * (column - 9) ** 2 + 7 * row)


# tables

def test_tables():
    assert model.RDIV[1] == 65536
    assert model.RDIV[3] == 21845
    assert model.RDIV[32] == 2048
    assert model.RDIV[63] == 1040
    assert model.RESET_DISTANCE == [0, 4, 8, 12, 16, 20, 24, 28, 32]
    assert model.distance_registers(model.RESET_DISTANCE) == [0x00040000, 0x000C0008, 0x00140010, 0x001C0018, 0x20]


def test_template_layout():
    assert model.template_index(-4, 0) == 0
    assert model.template_index(-1, 15) == 63
    assert model.template_index(0, -4) == 64
    assert model.template_index(3, -1) == 79
    assert model.template_index(4, -4) == 80
    assert model.template_index(15, -1) == 127
    for size, count in ((0, 64), (1, 96), (2, 96), (3, 128)):
        width, height = model.SIZES[size]
        assert len(model.template_positions(width, height)) == count


# cost

def test_exact_match_costs_distance_only():
    rng = random.Random(7)
    window = window_from(lambda row, column: rng.randrange(1024))
    for size in range(4):
        width, height = model.SIZES[size]
        template = template_at(window, size, 3, -5)
        assert model.cost(template, window, width, height, 3, -5, model.RESET_DISTANCE, False) == 12 + 20
        assert model.cost(template, window, width, height, 3, -5, model.RESET_DISTANCE, True) == 12 + 20


def test_plain_cost_by_hand():
    window = window_from(lambda row, column: 100)
    template = [103] * model.TEMPLATE_SAMPLES
    assert model.cost(template, window, 8, 8, -2, 1, model.RESET_DISTANCE, False) == 64 * 3 + 8 + 4
    assert model.cost(template, window, 16, 8, 0, 0, model.RESET_DISTANCE, False) == 96 * 3


def test_mean_term_rounding():
    assert model.mean_term(32, 0, 64) == 1
    assert model.mean_term(31, 0, 64) == 0
    assert model.mean_term(0, 32, 64) == 0
    assert model.mean_term(0, 33, 64) == -1
    assert model.mean_term(96 * 5, 0, 96) == 5
    assert model.mean_term(128 * -7, 0, 128) == -7


def test_mean_removed_cost_ignores_brightness():
    window = window_from(bowl)
    for size in range(4):
        width, height = model.SIZES[size]
        template = template_at(window, size, -2, 4, lambda value: value + 37)
        assert model.cost(template, window, width, height, -2, 4, model.RESET_DISTANCE, True) == 8 + 16
        assert model.cost(template, window, width, height, -2, 4, model.RESET_DISTANCE, False) > 37 * 64


# search

def test_search_finds_exact_match():
    rng = random.Random(11)
    window = window_from(lambda row, column: rng.randrange(1024))
    template = template_at(window, 3, 1, -1)
    result = model.refine(template, window, 3, False, model.RESET_DISTANCE)
    assert (result.x, result.y, result.cost) == (1, -1, 8)
    assert result.diamond_steps == 2
    assert (result.scale, result.offset) == (32, 0)


def test_search_follows_smooth_content():
    window = window_from(bowl)
    template = template_at(window, 3, 5, -3)
    result = model.refine(template, window, 3, False, model.RESET_DISTANCE)
    assert (result.x, result.y, result.cost) == (5, -3, 20 + 12)
    assert result.search.path == [(0, 0), (0, -2), (0, -4), (2, -4), (4, -4), (5, -3)]
    assert result.diamond_steps == 6


def test_center_wins_every_tie():
    window = window_from(lambda row, column: 300)
    template = [300] * model.TEMPLATE_SAMPLES
    result = model.refine(template, window, 3, False, ZERO_DISTANCE)
    assert (result.x, result.y, result.cost, result.diamond_steps) == (0, 0, 0, 1)
    assert result.search.costed == [[(0, 0)], list(model.DIAMOND), list(model.CROSS)]


def test_tie_goes_to_earlier_point():
    # constant along row - column, so offsets with equal y - x cost the same sum
    window = window_from(lambda row, column: 512 + 40 * ((row - column) % 9))
    template = template_at(window, 3, 0, -2)
    width, height = model.SIZES[3]
    costs = [model.cost(template, window, width, height, x, y, model.RESET_DISTANCE, False)
             for x, y in ((0, -2), (1, -1), (2, 0))]
    assert costs == [8, 8, 8]
    result = model.refine(template, window, 3, False, model.RESET_DISTANCE)
    assert (result.x, result.y, result.cost) == (0, -2, 8)
    assert result.search.path == [(0, 0), (0, -2)]


def test_range_clamp():
    # cost falls as x grows and does not depend on y
    window = window_from(lambda row, column: min(1023, 30 * column))
    template = [1023] * model.TEMPLATE_SAMPLES
    result = model.refine(template, window, 3, False, ZERO_DISTANCE)
    assert result.search.path == [(0, 0), (2, 0), (4, 0), (6, 0), (8, 0)]
    assert result.diamond_steps == 4
    assert result.search.costed[-1] == [(8, -1), (8, 1), (7, 0)]
    assert (result.x, result.y) == (8, 0)

    transposed = window_from(lambda row, column: min(1023, 30 * (35 - row)))
    result = model.refine(template, transposed, 0, False, ZERO_DISTANCE)
    assert result.search.path == [(0, 0), (0, -2), (0, -4), (0, -6), (0, -8)]
    assert (result.x, result.y) == (0, -8)
    for step in result.search.costed:
        for x, y in step:
            assert abs(x) <= 8 and abs(y) <= 8


def test_visited_points_are_skipped():
    window = window_from(bowl)
    template = template_at(window, 3, 5, -3)
    result = model.refine(template, window, 3, False, model.RESET_DISTANCE)
    costed = [point for step in result.search.costed for point in step]
    assert len(costed) == len(set(costed))
    assert [len(step) for step in result.search.costed] == [1, 8, 5, 5, 4, 5, 3, 4]


# compensation

def test_compensation_identity():
    rng = random.Random(3)
    for count in (64, 96, 128):
        samples = [rng.randrange(1024) for _ in range(count)]
        assert model.compensation(samples, samples) == (32, 0)


def test_compensation_double():
    samples = [7 * k % 300 for k in range(64)]
    assert model.compensation(samples, [2 * value for value in samples]) == (64, 0)


def test_compensation_double_rounds_up_when_the_shifted_bit_is_set():
    # den >> k drops a set bit here, so 2*den >> k is 2*dn + 1
    samples = [10 * k % 500 for k in range(128)]
    assert model.compensation(samples, [2 * value for value in samples]) == (65, -7)


def test_compensation_special_cases():
    flat = [500] * 64
    ramp = list(range(300, 364))
    bright = list(range(900, 964))
    assert model.compensation(flat, ramp) == (32, -168)
    assert model.compensation(ramp, [1023 - value for value in ramp]) == (0, 692)
    assert model.compensation(ramp, [8 * value - 2000 for value in ramp]) == (127, -664)
    assert model.compensation(bright, [8 * value - 7000 for value in bright]) == (127, -1024)
    spot = [500] * 63 + [501]
    assert model.compensation(spot, ramp) == (127, -1024)
    assert model.compensation(spot, [500] * 63 + [502]) == (64, -500)


def test_compensation_offset_by_hand():
    samples = [200 + (k % 16) * 20 for k in range(96)]
    scale, offset = model.compensation(samples, [value + 50 for value in samples])
    assert (scale, offset) == (32, 50)


# packing

def test_result_packing():
    result = model.ListResult(1, -8, 7, 0x7FFFF, 127, -1024, 0, None)
    word = model.pack_result(0xBEEF, result)
    assert word == 0xBEEF | 1 << 16 | 0x18 << 17 | 7 << 22 | 0x7FFFF << 27 | 127 << 46 | 0x400 << 53
    assert model.unpack_result(word) == {"tag": 0xBEEF, "list": 1, "dx": -8, "dy": 7, "cost": 0x7FFFF,
                                         "scale": 127, "offset": -1024}


def test_command_packing():
    command = model.Command(0x1234, 2, False, True, True)
    word = model.pack_command(command)
    assert word == 0x1234 | 2 << 16 | 1 << 19 | 1 << 20
    assert model.unpack_command(word | 0x5A << 21) == command
    assert command.lists() == [1]


def test_window_beats():
    window = window_from(lambda row, column: 36 * row + column)
    beats = model.window_beats(window, 1)
    assert len(beats) == 108
    assert [last for last, _ in beats] == [0] * 107 + [1]
    assert all(data >> 120 == 1 for _, data in beats)
    assert model.unpack_beat(beats[4][1]) == list(range(48, 60))
    assert beats[0][1] & 0x3FF == 0 and beats[0][1] >> 110 & 0x3FF == 11


def test_template_beats():
    template = list(range(128))
    beats = model.template_beats(template)
    assert len(beats) == 11
    assert [last for last, _ in beats] == [0] * 10 + [1]
    assert model.unpack_beat(beats[10][1]) == list(range(120, 128)) + [0] * 4
    assert beats[10][1] >> 80 == 0


def test_commands_in_order():
    window = window_from(bowl)
    commands = [model.Command(1, 3, True, True, False), model.Command(2, 0, False, False, True),
                model.Command(3, 0, False, True, True)]
    templates = [template_at(window, 3, 1, 1), [0] * 128, template_at(window, 0, -1, 2, lambda value: value + 9)]
    words, results = model.run_commands(commands, templates, [[window], [window, window]], model.RESET_DISTANCE)
    assert [model.unpack_result(word)["tag"] for word in words] == [1, 1, 3]
    assert [result.list_index for result in results] == [0, 1, 1]
    assert (results[2].x, results[2].y, results[2].scale, results[2].offset) == (-1, 2, 32, 9)


# generated cases

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
RUNS = ["workload", "sizes", "ic", "edges", "stalls", "regs", "reset_core", "reset_fabric", "reset_both", "commit",
        "et_off"]


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    return [int(line, 16) for line in lines[1:]]


def table_from(words):
    distance = []
    for word in words[:4]:
        distance += [word & 0xFFF, word >> 16 & 0xFFF]
    return distance + [words[4] & 0xFFF]


def test_cases_replay():
    for run in RUNS:
        folder = CASES / run
        counts = read_hex(folder / "count.hex")
        beats = read_hex(folder / "win.hex")
        template_words = read_hex(folder / "tpl.hex")
        commands = [model.unpack_command(word) for word in read_hex(folder / "cmd.hex")]
        expected = read_hex(folder / "res.hex")
        alternative = read_hex(folder / "res_alt.hex")
        table = read_hex(folder / "table.hex")
        steps = read_hex(folder / "steps.hex")
        assert counts[:6] == [len(beats), len(template_words), len(commands), len(expected), len(alternative), 6]
        assert len(table) == 6 and counts[6] == steps[0]

        windows = [[], []]
        for start in range(0, len(beats), model.WINDOW_BEATS):
            chunk = beats[start:start + model.WINDOW_BEATS]
            assert [word >> 128 for word in chunk] == [0] * 107 + [1]
            assert all(word >> 121 & 0x7F == 0 for word in chunk)
            samples = [sample for word in chunk for sample in model.unpack_beat(word)]
            rows = [samples[36 * row:36 * row + 36] for row in range(36)]
            windows[chunk[0] >> 120 & 1].append(rows)
        templates = []
        for start in range(0, len(template_words), model.TEMPLATE_BEATS):
            chunk = template_words[start:start + model.TEMPLATE_BEATS]
            assert [word >> 128 for word in chunk] == [0] * 10 + [1]
            templates.append([sample for word in chunk for sample in model.unpack_beat(word)][:128])
        assert len(templates) == len(commands)

        words, results = model.run_commands(commands, templates, windows, table_from(table))
        assert words == expected, run
        assert steps == [sum(result.diamond_steps for result in results), len(results)]
        if alternative:
            words, _ = model.run_commands(commands, templates, windows, table_from(read_hex(folder / "table_alt.hex")))
            assert words == alternative, run


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failures += 1
            print(f"FAIL {name} {type(error).__name__} {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
