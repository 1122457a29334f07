import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.bluebottle import deprecoder_schedule

# The cycle model follows the RTL's sequencers, so any difference is a fault
TOLERANCE = 0


def symbols_of(path):
    """(N, format, cover length) of each OFDM symbol of a vector file."""
    symbols = []
    count = 0
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.startswith("S "):
            continue
        fields = line.split()
        count += 1
        if fields[4] == "1":
            spreading = 4 if fields[8] == "1" else 2
            symbols.append((count, int(fields[6]), spreading))
            count = 0
    return symbols


def main():
    vectors, timing_path = sys.argv[1], sys.argv[2]
    interval = int(sys.argv[3]) if len(sys.argv) > 3 else deprecoder_schedule.SAMPLE_INTERVAL
    banks = int(sys.argv[4]) if len(sys.argv) > 4 else None
    symbols = symbols_of(vectors)
    inputs = {}
    outputs = {}
    for line in pathlib.Path(timing_path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "input":
            inputs[int(fields[1])] = int(fields[2])
        else:
            outputs[int(fields[1])] = int(fields[2])

    # the combiner's pace from the first accepted sample, as the bench drives it
    first = inputs[0] - interval * (symbols[0][0] - 1)
    arrivals = []
    offset = first
    for size, form, spreading in symbols:
        offset += interval * size
        arrivals.append((offset - interval, size, form, spreading))
    model = deprecoder_schedule.simulate(arrivals, banks=banks, sample_interval=interval)

    bench_stall = inputs[len(symbols) - 1] - arrivals[-1][0]
    model_stall = model[-1].input_done - arrivals[-1][0]
    bench_last = outputs[len(symbols) - 1] - first
    model_last = model[-1].output_done - first
    print("symbol  N    format  bench in  model in  bench out  model out")
    worst = 0
    for index, (size, form, _) in enumerate(symbols):
        print(f"{index:6d} {size:4d} {form:7d} {inputs[index] - first:9d} {model[index].input_done - first:9d}"
              f" {outputs[index] - first:10d} {model[index].output_done - first:10d}")
        worst = max(worst, abs(inputs[index] - model[index].input_done),
                    abs(outputs[index] - model[index].output_done))
    print(f"input stall cycles: bench {bench_stall}, model {model_stall}")
    print(f"last output: bench {bench_last}, model {model_last}, largest difference {worst}")
    ok = worst <= TOLERANCE
    print("PASS timing" if ok else "FAIL timing: the cycle model is out of step with the RTL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
