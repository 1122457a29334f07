import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.bluebottle import dmrs


def block(text, name):
    """Numbers of the localparam array called name, in order."""
    start = text.index(name)
    end = text.index("};", start)
    body = text[text.index("=", start) + 1:end]
    return [int(value) for value in re.findall(r"(?:\d+'d)?(-?\d+)", body)]


def main():
    errors = []
    phi = (ROOT / "rtl" / "dmrs_generator_phi_table.sv").read_text()
    if block(phi, "PHI_12 [30][12]") != [v for row in dmrs.PHI_12 for v in row]:
        errors.append("PHI_12 differs from the model")
    if block(phi, "PHI_24 [30][24]") != [v for row in dmrs.PHI_24 for v in row]:
        errors.append("PHI_24 differs from the model")

    unit = (ROOT / "rtl" / "dmrs_generator_unit_table.sv").read_text()
    if block(unit, " COSINE [129]") != dmrs.OCTANT_COSINE:
        errors.append("COSINE differs from the model")
    if block(unit, " SINE [129]") != dmrs.OCTANT_SINE:
        errors.append("SINE differs from the model")

    setup = (ROOT / "rtl" / "dmrs_generator_setup.sv").read_text()
    primes = re.findall(r"5'd(\d+):\s+begin prime <= 8'd(\d+);\s+denominator <= 12'd(\d+);", setup)
    if len(primes) != 14:
        errors.append(f"found {len(primes)} prime entries, expected 14")
    for count, prime, denominator in primes:
        expected = dmrs.largest_prime_below(12 * int(count))
        if int(prime) != expected or int(denominator) != 12 * expected:
            errors.append(f"M = {count}: N_ZC {prime}, denominator {denominator}")
    turns = re.findall(r"shift_turns <= 10'd(\d+);", setup)
    if [int(t) for t in turns] != [256 * k // 3 for k in range(12)]:
        errors.append("shift_turns differs from floor(256 k / 3)")

    for error in errors:
        print("FAIL tables:", error)
    if errors:
        sys.exit(1)
    print("PASS tables: phi, octant, N_ZC and shift steps match the model")


if __name__ == "__main__":
    main()
