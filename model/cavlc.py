# CAVLC residual block coding (H.264 9.2)

from .tables import (COEFF_TOKEN, RUN_BEFORE, TOTAL_ZEROS, TOTAL_ZEROS_CHROMA_DC,
                     coeff_token_table)


def write_residual_block(writer, levels, nc, max_coeff, usage=None):
    """Write one coefficient list (scan order, max_coeff long); return TotalCoeff."""
    nonzero = [i for i, level in enumerate(levels) if level != 0]
    total = len(nonzero)

    # Trailing ones from the high-frequency end
    trailing = 0
    for i in reversed(nonzero):
        if abs(levels[i]) == 1 and trailing < 3:
            trailing += 1
        else:
            break

    table = coeff_token_table(nc)
    writer.put_string(COEFF_TOKEN[table][(trailing, total)])
    if usage is not None:
        usage.add(("coeff_token", table, trailing, total))
    if total == 0:
        return 0

    # Levels in reverse scan order
    reverse = [levels[i] for i in reversed(nonzero)]
    for level in reverse[:trailing]:
        writer.flag(level < 0)
    suffix_length = 1 if total > 10 and trailing < 3 else 0
    for k, level in enumerate(reverse[trailing:]):
        code = 2 * level - 2 if level > 0 else -2 * level - 1
        if k == 0 and trailing < 3:
            code -= 2
        _write_level_code(writer, code, suffix_length)
        if suffix_length == 0:
            suffix_length = 1
        if abs(level) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1

    # Zeros before the last nonzero level, then the runs between levels
    total_zeros = nonzero[-1] + 1 - total
    if total < max_coeff:
        if max_coeff == 4:
            writer.put_string(TOTAL_ZEROS_CHROMA_DC[total][total_zeros])
            if usage is not None:
                usage.add(("total_zeros_chroma_dc", total, total_zeros))
        else:
            writer.put_string(TOTAL_ZEROS[total][total_zeros])
            if usage is not None:
                usage.add(("total_zeros", total, total_zeros))
    zeros_left = total_zeros
    positions = list(reversed(nonzero))
    for k in range(total - 1):
        if zeros_left == 0:
            break
        run = positions[k] - positions[k + 1] - 1
        writer.put_string(RUN_BEFORE[min(zeros_left, 7)][run])
        if usage is not None:
            usage.add(("run_before", min(zeros_left, 7), run))
        zeros_left -= run
    return total


def _write_level_code(writer, code, suffix_length):
    if suffix_length == 0:
        if code < 14:
            prefix, suffix, suffix_size = code, 0, 0
        elif code < 30:
            prefix, suffix, suffix_size = 14, code - 14, 4
        else:
            prefix, suffix, suffix_size = 15, code - 30, 12
    elif code < (15 << suffix_length):
        prefix = code >> suffix_length
        suffix = code & ((1 << suffix_length) - 1)
        suffix_size = suffix_length
    else:
        prefix, suffix, suffix_size = 15, code - (15 << suffix_length), 12
    if suffix >= (1 << suffix_size) and suffix_size == 12:
        raise ValueError(f"level code {code} needs level_prefix above 15")
    writer.put(0, prefix)
    writer.put(1, 1)
    writer.put(suffix, suffix_size)


def block_bound(levels, max_coeff):
    """Upper bound of the CAVLC bits of one block, as the encoder's PCM rule computes it."""
    nonzero = [abs(level) for level in levels if level != 0]
    count = len(nonzero)
    bound = 16
    if count < max_coeff:
        bound += 17 + 3 * min(count, max_coeff - count)
    if count:
        largest = max(nonzero)
        k_max = 1 + sum(int(largest > limit) for limit in (3, 6, 12, 24, 48))
        for magnitude in nonzero:
            bound += min(28, 2 * magnitude + k_max + (3 if magnitude >= 8 else 0))
    return bound
