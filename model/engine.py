import fit_edge
from lane import Lane

LANES = 4
MAX_ROW_LENGTH = 640
MAX_FRAME_LENGTH = 1023


class Config:
    def __init__(self, row_length=640, frame_length=480, scale0=0, scale1=0):
        assert 1 <= row_length <= MAX_ROW_LENGTH
        assert 1 <= frame_length <= MAX_FRAME_LENGTH
        self.row_length = row_length
        self.frame_length = frame_length
        self.scale0 = scale0 & 0xFFFF
        self.scale1 = scale1 & 0xFFFF


# DEALING AND COLLECTION

def deal_lanes(count, first_lane=0):
    """Lane of each pixel in arrival order; the rotation carries on across rows and enables."""
    return [(first_lane + n) % LANES for n in range(count)]


def collect(lane_results, lanes):
    """Merge per-lane result lists back into pixel order, reading the lanes in dealing order."""
    queues = {lane: list(results) for lane, results in lane_results.items()}
    merged = []
    for lane in lanes:
        merged.append(queues[lane].pop(0))
    return merged


def pixel_index(count, row_length):
    """Index in the row of each pixel of a run that starts at a frame start."""
    return [n % row_length for n in range(count)]


# DISTANCE AND PACKING

def distance(phase, scale):
    return ((phase & 0xFFFF) * (scale & 0xFFFF) + 0x8000) >> 16


def pack(phase, amplitude, scale, first_in_frame, first_in_row, frequency):
    amplitude &= 0xFFFF
    word = distance(phase, scale) << 16
    word |= (amplitude >> 4) << 4
    word |= int(amplitude == 0xFFFF) << 3
    word |= int(first_in_frame) << 2
    word |= int(first_in_row) << 1
    word |= int(frequency)
    return word


def result_words(results, config):
    """Result words of one run, from lane results (phase, amplitude, pixel) in pixel order.

    Rows and frames are counted on the results from the run's first pixel, which
    must be a frame start. The pixel index carried by each result marks the row
    boundaries, as in the collector.
    """
    words = []
    row_index = 0
    frequency = 0
    for phase, amplitude, pixel in results:
        first_in_row = pixel == 0
        last_in_row = pixel == config.row_length - 1
        first_in_frame = first_in_row and row_index == 0
        last_in_frame = last_in_row and row_index == config.frame_length - 1
        scale = config.scale1 if frequency else config.scale0
        words.append(pack(phase, amplitude, scale, first_in_frame, first_in_row, frequency))
        if last_in_row:
            row_index = 0 if last_in_frame else row_index + 1
            frequency ^= int(last_in_frame)
    return words


def frames_completed(results, config):
    """FRAME_COUNT after the given results have been delivered."""
    frames = 0
    row_index = 0
    for _, _, pixel in results:
        if pixel == config.row_length - 1:
            if row_index == config.frame_length - 1:
                frames += 1
                row_index = 0
            else:
                row_index += 1
    return frames


# WHOLE ENGINE

def run(template_words, jobs, config, evaluators=2, first_lane=0):
    """Result words for one run from the template and (samples word, calibration word) of each pixel.

    Every pixel goes through the lane model, so the words equal what the block
    delivers for a run that starts at a frame start and is not disabled midway.
    """
    lane = Lane(evaluators)
    for address, word in enumerate(template_words):
        lane.write(address, word)
    lane.commit()

    lanes = deal_lanes(len(jobs), first_lane)
    pixels = pixel_index(len(jobs), config.row_length)
    per_lane = {index: [] for index in range(LANES)}
    for (samples_word, cal), lane_number, pixel in zip(jobs, lanes, pixels):
        phase, amplitude = lane.result(fit_edge.unpack_samples(samples_word), cal)
        per_lane[lane_number].append((phase, amplitude, pixel))
    return result_words(collect(per_lane, lanes), config)
