import math
import sys
import time

import cases
import fit_core
import lane

TURN = 65536.0


def phase_error(fixed, reference_turns):
    difference = fixed / TURN - reference_turns
    difference -= round(difference)
    return difference * TURN


def statistics(errors):
    if not errors:
        return 0.0, 0.0
    rms = math.sqrt(sum(e * e for e in errors) / len(errors))
    return rms, max(abs(e) for e in errors)


def main():
    started = time.time()
    _, words, pixel_set = cases.build()
    table = lane.Lane(evaluators=2)
    exact = lane.Lane(evaluators=2, reciprocal=fit_core.reciprocal_exact)
    for model in (table, exact):
        for address, word in enumerate(words):
            model.write(address, word)
        model.commit()

    groups = {
        "A >= 100 LSB": lambda a: a >= 100.0,
        "20 <= A < 100 LSB": lambda a: 20.0 <= a < 100.0,
        "A < 20 LSB": lambda a: a < 20.0,
    }
    rows = {name: {"table": ([], []), "exact": ([], []), "float4": ([], [])} for name in groups}
    unconverged = 0
    other_minimum = 0
    for samples, _, truth in pixel_set:
        start, steps = table.iterate(samples)
        _, steps_exact = exact.iterate(samples)
        _, start_phase, start_amplitude = start
        ref_phase, ref_amplitude, _ = fit_core.fit_float(table.values, table.slopes, samples,
                                                         start_phase / TURN, start_amplitude / 16.0)
        four_phase, four_amplitude, _ = fit_core.fit_float(table.values, table.slopes, samples,
                                                           start_phase / TURN, start_amplitude / 16.0,
                                                           iterations=4)
        check_phase, _, _ = fit_core.fit_float(table.values, table.slopes, samples, ref_phase, ref_amplitude)
        if abs(phase_error(int(round(check_phase * TURN)) & 0xFFFF, ref_phase)) > 0.5:
            unconverged += 1
        if ref_amplitude >= 20.0 and abs(phase_error(steps[-1].phase, ref_phase)) > 4.0:
            settled, _, _ = fit_core.fit_float(table.values, table.slopes, samples, steps[-1].phase / TURN,
                                               steps[-1].amplitude / 16.0)
            if abs(phase_error(steps[-1].phase, settled)) < 1.0:
                other_minimum += 1
        for name, member in groups.items():
            if member(ref_amplitude):
                break
        for key, phase, amplitude in (("table", steps[-1].phase, steps[-1].amplitude / 16.0),
                                      ("exact", steps_exact[-1].phase, steps_exact[-1].amplitude / 16.0),
                                      ("float4", four_phase * TURN, four_amplitude)):
            rows[name][key][0].append(phase_error(phase, ref_phase))
            rows[name][key][1].append(amplitude - ref_amplitude)

    print("Fit error of four iterations against a floating-point Gauss-Newton fit run to convergence")
    print("from the same starting estimate, over the %d pixels of tests/cases/pixels.hex." % len(pixel_set))
    print("Phase in phase units (65536 a turn) and in percent of a turn, amplitude in sample LSB.")
    print()
    header = "%-18s %-22s %6s %10s %10s %10s %10s %10s %10s"
    print(header % ("pixels", "variant", "count", "rms phase", "max phase", "rms %turn", "max %turn",
                    "rms amp", "max amp"))
    labels = {"table": "fixed, table reciprocal", "exact": "fixed, exact reciprocal",
              "float4": "float, four iterations"}
    for name in groups:
        for key in ("table", "exact", "float4"):
            phases, amplitudes = rows[name][key]
            rms_p, max_p = statistics(phases)
            rms_a, max_a = statistics(amplitudes)
            print("%-18s %-22s %6d %10.3f %10.1f %10.5f %10.4f %10.3f %10.2f" % (
                name, labels[key], len(phases), rms_p, max_p, 100.0 * rms_p / TURN, 100.0 * max_p / TURN,
                rms_a, max_a))
    print()
    print("reference fits that moved by more than 0.5 phase units on a second run: %d" % unconverged)
    print("pixels of 20 LSB or more whose fixed-point result is more than 4 units from the reference but is")
    print("itself a stationary point of the floating-point fit (the other side of a table boundary): %d" % other_minimum)
    print("run time %.1f s" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
