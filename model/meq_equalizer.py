"""The partition's arithmetic for one RE, with every intermediate kept for the trace."""

from meq_float import (CZERO, ZERO, cadd, cfrom_int16, cmul, cneg, conj, fields, mul,
                       output_convert, recip, scale)

GRAM_ENTRIES = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]
COLUMN_PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]

# determinant: (sign, A pair, B pair)
DET_TERMS = [(+1, (0, 1), (2, 3)), (-1, (0, 2), (1, 3)), (+1, (0, 3), (1, 2)),
             (+1, (1, 2), (0, 3)), (-1, (1, 3), (0, 2)), (+1, (2, 3), (0, 1))]

# adjugate entry: (minor set, [(sign, g row, g column, minor pair)])
ADJ_TERMS = {
    (0, 0): ("B", [(+1, 1, 1, (2, 3)), (-1, 1, 2, (1, 3)), (+1, 1, 3, (1, 2))]),
    (0, 1): ("B", [(-1, 0, 1, (2, 3)), (+1, 0, 2, (1, 3)), (-1, 0, 3, (1, 2))]),
    (1, 1): ("B", [(+1, 0, 0, (2, 3)), (-1, 0, 2, (0, 3)), (+1, 0, 3, (0, 2))]),
    (0, 2): ("A", [(+1, 3, 1, (2, 3)), (-1, 3, 2, (1, 3)), (+1, 3, 3, (1, 2))]),
    (1, 2): ("A", [(-1, 3, 0, (2, 3)), (+1, 3, 2, (0, 3)), (-1, 3, 3, (0, 2))]),
    (2, 2): ("A", [(+1, 3, 0, (1, 3)), (-1, 3, 1, (0, 3)), (+1, 3, 3, (0, 1))]),
    (0, 3): ("A", [(-1, 2, 1, (2, 3)), (+1, 2, 2, (1, 3)), (-1, 2, 3, (1, 2))]),
    (1, 3): ("A", [(+1, 2, 0, (2, 3)), (-1, 2, 2, (0, 3)), (+1, 2, 3, (0, 2))]),
    (2, 3): ("A", [(-1, 2, 0, (1, 3)), (+1, 2, 1, (0, 3)), (-1, 2, 3, (0, 1))]),
    (3, 3): ("A", [(+1, 2, 0, (1, 2)), (-1, 2, 1, (0, 2)), (+1, 2, 2, (0, 1))]),
}
ADJ_ENTRIES = GRAM_ENTRIES


def accumulate(terms):
    """Sum of signed complex products, from zero, in the order given."""
    total = CZERO
    for sign, a, b in terms:
        product = cmul(a, b)
        total = cadd(total, product if sign > 0 else cneg(product))
    return total


def hermitian(table, row, column):
    if row <= column:
        return table[(row, column)]
    return conj(table[(column, row)])


def noise_floats(noise, noise_exp):
    """Ten (I, Q) pairs in the order N00 N01 N02 N03 N11 N12 N13 N22 N23 N33."""
    values = {}
    for (row, column), (re, im) in zip(GRAM_ENTRIES, noise):
        value = cfrom_int16(re, im, noise_exp)
        values[(row, column)] = (value[0], ZERO) if row == column else value
    return values


def equalize(h, h_exp, noise, noise_exp, y, y_exp):
    """h: 16 (I, Q) pairs, element 4k + i is H(k, i); noise: 10 pairs; y: 4 pairs."""
    trace = {}
    hf = [[cfrom_int16(*h[4 * k + i], h_exp) for i in range(4)] for k in range(4)]
    nf = noise_floats(noise, noise_exp)
    yf = [cfrom_int16(re, im, y_exp) for re, im in y]
    trace["h"] = [hf[k][i] for k in range(4) for i in range(4)]
    trace["noise"] = [nf[entry] for entry in GRAM_ENTRIES]
    trace["y"] = yf

    # Gram matrix plus noise
    gram = {}
    for i, j in GRAM_ENTRIES:
        total = nf[(i, j)]
        for k in range(4):
            total = cadd(total, cmul(conj(hf[k][i]), hf[k][j]))
        gram[(i, j)] = (total[0], ZERO) if i == j else total
    trace["gram"] = [gram[entry] for entry in GRAM_ENTRIES]

    # normalization
    diagonal = [gram[(i, i)][0] for i in range(4)]
    if all(value == ZERO for value in diagonal):
        top = 32
    else:
        top = max(fields(value)[1] for value in diagonal)
    shift = 32 - top
    norm = {entry: (scale(value[0], shift), scale(value[1], shift)) for entry, value in gram.items()}
    trace["shift"] = shift
    trace["gram_norm"] = [norm[entry] for entry in GRAM_ENTRIES]

    def g(row, column):
        return hermitian(norm, row, column)

    # minors of rows 0-1 and 2-3
    minors = {"A": {}, "B": {}}
    for a, b in COLUMN_PAIRS:
        minors["A"][(a, b)] = accumulate([(+1, g(0, a), g(1, b)), (-1, g(0, b), g(1, a))])
        minors["B"][(a, b)] = accumulate([(+1, g(2, a), g(3, b)), (-1, g(2, b), g(3, a))])
    trace["minors_a"] = [minors["A"][pair] for pair in COLUMN_PAIRS]
    trace["minors_b"] = [minors["B"][pair] for pair in COLUMN_PAIRS]

    det = accumulate([(sign, minors["A"][pa], minors["B"][pb]) for sign, pa, pb in DET_TERMS])[0]
    trace["det"] = det

    adj = {}
    for entry in ADJ_ENTRIES:
        minor_set, terms = ADJ_TERMS[entry]
        value = accumulate([(sign, g(row, column), minors[minor_set][pair])
                            for sign, row, column, pair in terms])
        adj[entry] = (value[0], ZERO) if entry[0] == entry[1] else value
    trace["adj"] = [adj[entry] for entry in ADJ_ENTRIES]

    r = scale(recip(det), shift)
    trace["recip"] = r

    # matched filter, weighting, scaling
    z = [accumulate([(+1, conj(hf[k][i]), yf[k]) for k in range(4)]) for i in range(4)]
    xp = [accumulate([(+1, hermitian(adj, i, j), z[j]) for j in range(4)]) for i in range(4)]
    x = [(mul(value[0], r), mul(value[1], r)) for value in xp]
    trace["z"] = z
    trace["xprime"] = xp
    trace["x"] = x

    out_exp, out_values = output_convert([part for value in x for part in value])
    trace["out_exp"] = out_exp
    trace["out"] = [(out_values[2 * i], out_values[2 * i + 1]) for i in range(4)]
    return trace

