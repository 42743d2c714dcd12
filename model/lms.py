"""Delayed LMS pass over one channel's 128 reference averages."""

from .fixed import saturate

DELAY = 3
SAMPLES = 128
STEPS = SAMPLES + DELAY


def tap_from_weight(weight):
    return saturate((weight + 128) >> 8, 12)


def adapt(weights, averages, target, step_shift):
    """Return the weights after one pass, following the interface pseudo-code."""
    weights = list(weights)
    errors = []

    def average(index):
        return averages[index] if index >= 0 else 0

    for i in range(STEPS):
        if i < SAMPLES:
            output = sum(weight * average(i - j) for j, weight in enumerate(weights))
            errors.append(saturate(target[i] - saturate(output >> 18, 16), 16))

        # Every weight of step i is read before any of them is updated
        if i >= DELAY:
            error = errors[i - DELAY]
            weights = [
                saturate(weight + ((error * average(i - DELAY - j)) >> step_shift), 20)
                for j, weight in enumerate(weights)
            ]

    return weights
