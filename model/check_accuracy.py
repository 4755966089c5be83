#!/usr/bin/env python3
# ============================================================================
# check_accuracy.py : fixed-point coefficients against floating-point LS
# ============================================================================
import argparse
import os
import sys

try:
    import numpy
except ImportError:
    print("FAIL numpy is not installed, so no case can be checked")
    sys.exit(1)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dpd_model as model
import gen_cases

# The error is weighted by the basis, as the actuator sees it: the power of
# A (w_fixed - w_float) against the power of the target column. Coefficients
# of correlated columns can differ by thousands of LSB while the output
# hardly moves. Rounding the float workload solution to s4.16 alone gives
# about -98 dB, so nearly all of the error measured comes from the solver.
OUTPUT_ERROR_BOUND_DB = -50.0


def band_matrix(pairs, band):
    rows = [pair[band] for pair in pairs]
    a = numpy.array([[complex(i, q) for i, q in row[:model.TERMS]] for row in rows])
    b = numpy.array([complex(i, q) for i, q in (row[model.TERMS] for row in rows)])
    return a, b


def to_complex(coefficients):
    return numpy.array([complex(i, q) for i, q in coefficients]) / model.COEF_ONE


def db(ratio):
    return 10.0 * numpy.log10(ratio) if ratio > 0.0 else float("-inf")


def float_solution(a, b):
    return numpy.linalg.lstsq(a, b, rcond=None)[0]


def out_of_range(solution):
    """Indexes and parts of float coefficients beyond the s4.16 range."""
    scaled = solution * model.COEF_ONE
    found = []
    for index, value in enumerate(scaled):
        for part, number in (("I", value.real), ("Q", value.imag)):
            if not model.COEF_MIN <= number <= model.COEF_MAX:
                found.append((index, part, number))
    return found


def check_band(label, a, b, solution, fixed, bound=True):
    target = numpy.vdot(b, b).real
    difference = a @ (fixed - solution)
    output_error = db(numpy.vdot(difference, difference).real / target)
    fit_fixed = db(numpy.linalg.norm(a @ fixed - b) ** 2 / target)
    fit_float = db(numpy.linalg.norm(a @ solution - b) ** 2 / target)
    largest = numpy.max(numpy.abs(fixed - solution)) * model.COEF_ONE
    print("%-20s output error %7.1f dB  fit %6.1f dB (float %6.1f dB)  "
          "largest coefficient error %8.1f LSB"
          % (label, output_error, fit_fixed, fit_float, largest))
    if bound and not output_error <= OUTPUT_ERROR_BOUND_DB:
        return ["%s: output error %.1f dB is above %.1f dB"
                % (label, output_error, OUTPUT_ERROR_BOUND_DB)]
    return []


def check_silent_band(label, a, coefficients):
    faults = []
    if numpy.any(a[:, 0] != 0):
        faults.append("%s: silent, but basis column 0 is not zero" % label)
    if list(coefficients) != model.passthrough_set():
        faults.append("%s: silent, but the coefficients are not the pass-through set" % label)
    print("%-20s silent, pass-through set" % label)
    return faults


def limited_parts(coefficients):
    return sum((i in (model.COEF_MIN, model.COEF_MAX)) + (q in (model.COEF_MIN, model.COEF_MAX))
               for i, q in coefficients)


def check_case(folder, perturb):
    """Return (faults, skip reason or None) for one case folder."""
    name = os.path.basename(os.path.normpath(folder))
    params, ref_stream, stream_a, stream_b, expected = gen_cases.read_case(folder)
    result = gen_cases.run_case(params, ref_stream, stream_a, stream_b)

    faults = []
    if result.coefficients != expected:
        faults.append("%s: expect.hex differs from the model" % name)
    if result.flags != params["EXPECT_FLAGS"]:
        faults.append("%s: flags 0x%02x, params.hex gives 0x%02x"
                      % (name, result.flags, params["EXPECT_FLAGS"]))

    coefficients = list(result.coefficients)
    if perturb is not None:
        index, amount = perturb
        i, q = coefficients[index]
        coefficients[index] = (i + amount, q)

    # A square system has no redundancy: its float solution runs exactly
    # through the noisy rows and is no reference for an estimate. Its figures
    # are printed without the bound.
    square = params["ROWS"] <= model.TERMS

    justified = False
    for band, silent in ((0, result.silent_a), (1, result.silent_b)):
        label = "%s band %s" % (name, "AB"[band])
        own = coefficients[band * model.TERMS:(band + 1) * model.TERMS]
        a, b = band_matrix(result.pairs, band)
        if silent:
            faults += check_silent_band(label, a, own)
            continue

        solution = float_solution(a, b)
        beyond = out_of_range(solution)
        if result.saturated:
            # A limited set is no estimate, so only the reason for the flag
            # is checked: a float coefficient beyond s4.16 and a limited one.
            limited = limited_parts(own)
            print("%-20s %d float coefficient parts beyond s4.16, %d limited"
                  % (label, len(beyond), limited))
            justified = justified or (bool(beyond) and limited > 0)
        elif beyond and not square:
            faults.append("%s: float coefficients beyond s4.16, but not SATURATED" % label)
        else:
            faults += check_band(label, a, b, solution, to_complex(own), bound=not square)

    if result.saturated and not justified:
        faults.append("%s: SATURATED, but no band has a float coefficient beyond "
                      "s4.16 and a limited one" % name)
    if square:
        return faults, "ROWS %d leaves no redundancy over %d unknowns, no bound applied" % (
            params["ROWS"], model.TERMS)
    return faults, None


def parse_perturb(text):
    index, _, amount = text.partition(":")
    index = int(index)
    if not 0 <= index < 2 * model.TERMS:
        raise argparse.ArgumentTypeError("index %d is outside 0 to 47" % index)
    return index, int(amount) if amount else 1024


def main():
    parser = argparse.ArgumentParser(
        description="Compare the model's coefficients with a float least-squares solution.")
    parser.add_argument("folders", nargs="*",
                        help="case folders (default every case in tests/cases)")
    parser.add_argument("--perturb", type=parse_perturb, metavar="INDEX[:LSB]",
                        help="add LSB (default 1024) to coefficient INDEX before the comparison")
    args = parser.parse_args()

    folders = args.folders or [os.path.join(gen_cases.CASES_DIR, case.name)
                               for case in gen_cases.CASES]
    failed = 0
    skipped = 0
    for folder in folders:
        try:
            faults, skip = check_case(folder, args.perturb)
        except (OSError, ValueError) as error:
            faults, skip = ["%s: %s" % (folder, error)], None
        for fault in faults:
            print("FAIL " + fault)
        if faults:
            failed += 1
        elif skip:
            print("SKIP %s: %s" % (os.path.basename(os.path.normpath(folder)), skip))
            skipped += 1

    print("bound: output error at most %.1f dB" % OUTPUT_ERROR_BOUND_DB)
    print("%d passed, %d failed, %d skipped"
          % (len(folders) - failed - skipped, failed, skipped))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
