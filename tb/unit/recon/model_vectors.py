#!/usr/bin/env python3
"""Reconstruction unit vectors from the reference model's cases.

Runs the model's cases, records the residual and prediction of every block
that the model transforms, and writes them as unit vectors whose expected
levels, reconstructions, cbp and bounds are the model's own. It also compares
the unit's golden with the model on the same blocks.
"""

import argparse
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2]))
sys.path.insert(0, str(HERE))

from model import cases, decide, encoder  # noqa: E402
from model.trace import mb_trace  # noqa: E402
import recon_golden as golden  # noqa: E402

captured = []


def record_calls(name):
    original = getattr(decide, name)

    def recorder(*args):
        captured.append((name, args))
        return original(*args)

    setattr(decide, name, recorder)


def decide_recording(*args, **kwargs):
    captured.clear()
    decision = original_decide(*args, **kwargs)
    decision.unit_inputs = list(captured)
    return decision


for function in ('code_block_4x4', 'code_ac_blocks', 'reconstruct'):
    record_calls(function)
original_decide = encoder.decide_intra
encoder.decide_intra = decide_recording


def flat(block):
    return [int(v) for v in block.reshape(16)]


def unit_mb(record, rng, index):
    """The unit's inputs for one coded MB, from the calls that the model made."""
    calls = record.decision.unit_inputs
    i4 = []
    position = 0
    for _ in range(16):
        (_, (residual, _)), (_, (pred, _)) = calls[position], calls[position + 1]
        i4.append((flat(pred), flat(residual)))
        position += 2
    (_, (residuals, _, _)), (_, (pred16, _)) = calls[position], calls[position + 1]
    position += 2
    i16 = []
    for b, residual in enumerate(residuals):
        bx, by = golden.block_pos(b)[1], golden.block_pos(b)[0]
        i16.append((flat(pred16[4 * by:4 * by + 4, 4 * bx:4 * bx + 4]), flat(residual)))
    chroma = []
    for _ in range(2):
        (_, (residuals, _, _)), (_, (pred8, _)) = calls[position], calls[position + 1]
        position += 2
        for k, residual in enumerate(residuals):
            chroma.append((flat(pred8[4 * (k // 2):4 * (k // 2) + 4, 4 * (k % 2):4 * (k % 2) + 4]),
                           flat(residual)))
    i4_region = rng.randrange(3)
    return {'qp': record.row_qp, 'i4_region': i4_region, 'i16_region': (i4_region + 1 + rng.randrange(2)) % 3,
            'chroma_region': rng.randrange(2), 'bank': rng.randrange(2), 'i4': i4, 'i16': i16, 'ch': chroma,
            'source': [rng.getrandbits(32) for _ in range(96)], 'order': golden.job_order(rng, index)}


def model_expect(record, mb):
    """The model's results for one MB, in the form of the golden's."""
    trace = mb_trace(record)
    levels = trace['levels']
    recon = trace['recon']
    coef = []
    for block in levels['i4'] + levels['i16'] + levels['chroma']:
        coef += golden.words_of(block)
    wb = [0] * 256
    rr = {}
    for b in range(16):
        by, bx = golden.block_pos(b)
        for kind, plane, base in ((golden.KIND_I4, recon['i4'], 0), (golden.KIND_I16_REC, recon['i16'], 64)):
            pix = [plane[4 * by + i][4 * bx + j] for i in range(4) for j in range(4)]
            rr[(kind, b)] = pix
            for row, word in enumerate(golden.pix_words(pix)):
                wb[base + (4 * by + row) * 4 + bx] = word
    for comp, plane in enumerate((recon['cb'], recon['cr'])):
        for k in range(4):
            pix = [plane[4 * (k // 2) + i][4 * (k % 2) + j] for i in range(4) for j in range(4)]
            rr[(golden.KIND_CH_REC, 4 * comp + k)] = pix
            for row, word in enumerate(golden.pix_words(pix)):
                wb[192 + 16 * comp + (4 * (k // 2) + row) * 2 + (k % 2)] = word
    for i, word in enumerate(mb['source']):
        wb[128 + i if i < 64 else 224 + (i - 64)] = word
    cbp = trace['cbp']
    bound = trace['bound']
    return {'rr': rr, 'coef': coef, 'wb': wb, 'cbp_i4': cbp['i4'], 'cbp_i16_ac': cbp['i16_ac'],
            'cbp_chroma': cbp['chroma'], 'bound_i4': bound['i4'], 'bound_i16': bound['i16'],
            'bound_chroma': bound['chroma']}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True, help='folder for the vector files')
    parser.add_argument('--cases', nargs='*', default=['qp0', 'pcm', 'rowqp', 'small'])
    parser.add_argument('--limit', type=int, default=300, help='most MBs to write')
    args = parser.parse_args()
    rng = random.Random(1)
    mbs, expected = [], []
    disagree = 0
    for name in args.cases:
        run = cases.run_case(name)
        taken = 0
        for record in run.records():
            if record.decision is None or len(mbs) >= args.limit:
                continue
            mb = unit_mb(record, rng, len(mbs))
            expect = model_expect(record, mb)
            ours = golden.code_mb(mb)
            for key in ('coef', 'wb', 'rr', 'cbp_i4', 'cbp_i16_ac', 'cbp_chroma', 'bound_i4', 'bound_i16',
                        'bound_chroma'):
                if ours[key] != expect[key]:
                    disagree += 1
                    print('model_vectors: case %s MB %d: golden and model differ in %s' % (name, taken, key))
            mbs.append(mb)
            expected.append(expect)
            taken += 1
        print('model_vectors: case %s gave %d coded MBs' % (name, taken))
    golden.write_vectors(mbs, args.out, 0, expected)
    print('model_vectors: %d MBs written to %s; golden and model differ in %d fields' %
          (len(mbs), args.out, disagree))
    return 1 if disagree or not mbs else 0


if __name__ == '__main__':
    sys.exit(main())
