import fit_core
import fit_edge


def split_word(word):
    """Template bus word {slope, value} into signed (value, slope)."""
    return fit_core.wrap(word & 0xFFFF, 16), fit_core.wrap(word >> 16, 16)


class Lane:
    def __init__(self, evaluators=2, reciprocal=fit_core.reciprocal_table):
        assert evaluators in (1, 2, 4)
        self.evaluators = evaluators
        self.reciprocal = reciprocal
        self.words = [0] * fit_core.TABLE_SIZE
        self.commit()

    def write(self, address, word):
        self.words[address & 63] = word & 0xFFFFFFFF

    def commit(self):
        pairs = [split_word(w) for w in self.words]
        self.values = [v for v, _ in pairs]
        self.slopes = [s for _, s in pairs]
        self.columns = fit_core.commit(self.values, self.slopes)
        self.harmonic = fit_edge.template_harmonic(self.values)

    def start(self, samples):
        tpl_phase, tpl_gain = self.harmonic
        return fit_edge.start_estimate(samples, tpl_phase, tpl_gain)

    def iterate(self, samples):
        """Start estimate and the four steps of one pixel."""
        total, phase, amplitude = self.start(samples)
        steps = fit_core.fit(self.columns, self.values, self.slopes, samples, phase, amplitude,
                             self.reciprocal, self.evaluators)
        return (total, phase, amplitude), steps

    def result(self, samples, cal):
        """Lane result (res_phase, res_amplitude) of one pixel."""
        _, steps = self.iterate(samples)
        return fit_edge.finish(steps[-1].phase, steps[-1].amplitude, cal)


def pixel_result(template_words, samples_word, cal, evaluators=2):
    """Lane result for one pixel given the 64 template words, the 96-bit sample word and the calibration word."""
    lane = Lane(evaluators)
    for address, word in enumerate(template_words):
        lane.write(address, word)
    lane.commit()
    return lane.result(fit_edge.unpack_samples(samples_word), cal)
