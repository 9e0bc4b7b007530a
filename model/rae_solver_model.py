"""Dataflow graph of the solver, bit-exact with rtl/rae_solver.sv.

GRAPH lists every operation of one sample as (result, kind, operands). The RTL executes exactly these
operations, with the same operand order, so a change here is a change of the hardware.

kinds:
  cvt     operand 0 (Q8 integer input) to float, plus 1.0 when operand 1 is 1
  rcp     reciprocal of a float
  rcpi    reciprocal of 1 + g for a Q8 integer input g
  mul     float product
  add     float sum
  sub     float difference, operand 0 minus operand 1
  det     exact pair determinant g00 * g11 - re^2 - im^2 (Q16)
  num     max(0, det + (g << 8)) converted to float (Q16)
  code    SINR code of a float
  codem1  SINR code of a float minus one
  icode   SINR code of a Q8 integer input
"""

import rae_float as rf

PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
OFF_DIAG = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]


def input_names():
    names = ['fd%d' % k for k in range(4)]
    names += ['fre%d' % o for o in range(6)] + ['fim%d' % o for o in range(6)]
    for q in range(6):
        names += ['g00_%d' % q, 'g11_%d' % q, 're_%d' % q, 'im_%d' % q]
    return names


def input_values(gram):
    values = {}
    for k in range(4):
        values['fd%d' % k] = gram['full_diag'][k]
    for o in range(6):
        values['fre%d' % o] = gram['full_re'][o]
        values['fim%d' % o] = gram['full_im'][o]
    for q in range(6):
        values['g00_%d' % q] = gram['pair_g00'][q]
        values['g11_%d' % q] = gram['pair_g11'][q]
        values['re_%d' % q] = gram['pair_re'][q]
        values['im_%d' % q] = gram['pair_im'][q]
    return values


class Builder:
    def __init__(self):
        self.ops = []

    def op(self, result, kind, *operands):
        self.ops.append((result, kind, tuple(operands)))
        return result

    def mul(self, result, x, y):
        return self.op(result, 'mul', x, y)

    def sub(self, result, x, y):
        return self.op(result, 'sub', x, y)

    def add(self, result, x, y):
        return self.op(result, 'add', x, y)


def build_graph():
    b = Builder()

    # pairs: exact determinant and numerators, then one reciprocal each
    for q in range(6):
        g00, g11, re, im = 'g00_%d' % q, 'g11_%d' % q, 're_%d' % q, 'im_%d' % q
        b.op('pc1_%d' % q, 'icode', g00)
        b.op('det_%d' % q, 'det', g00, g11, re, im)
        b.op('pn0_%d' % q, 'num', 'det_%d' % q, g00)
        b.op('pn1_%d' % q, 'num', 'det_%d' % q, g11)
        b.op('pr0_%d' % q, 'rcpi', g11)
        b.op('pr1_%d' % q, 'rcpi', g00)
        b.mul('ps0_%d' % q, 'pn0_%d' % q, 'pr0_%d' % q)
        b.mul('ps1_%d' % q, 'pn1_%d' % q, 'pr1_%d' % q)
        b.op('pc2_%d' % q, 'code', 'ps0_%d' % q)
        b.op('pc3_%d' % q, 'code', 'ps1_%d' % q)

    # full set inputs
    b.op('fc0', 'icode', 'fd0')
    b.op('r0', 'rcpi', 'fd0')
    for k in range(1, 4):
        b.op('A%d' % k, 'cvt', 'fd%d' % k, 1)
    for o, (i, j) in enumerate(OFF_DIAG):
        b.op('B%d%dr' % (i, j), 'cvt', 'fre%d' % o, 0)
        b.op('B%d%di' % (i, j), 'cvt', 'fim%d' % o, 0)

    # LDL, one level per pivot. A pivot is a(k,k) - |a(k,k-1)|^2 r(k-1), with the square formed before
    # the reciprocal is out, and so is the product that feeds the next pivot's square.
    def square(result, re, im):
        b.mul(result + '_r', re, re)
        b.mul(result + '_i', im, im)
        return b.add(result, result + '_r', result + '_i')

    def scale(result, re, im, recip):
        b.mul(result + 'r', re, recip)
        return b.mul(result + 'i', im, recip)

    def conj_product(result, xr, xi, yr, yi):
        # x conj(y)
        b.mul(result + '_rr', xr, yr)
        b.mul(result + '_ii', xi, yi)
        b.mul(result + '_ir', xi, yr)
        b.mul(result + '_ri', xr, yi)
        b.add(result + 'r', result + '_rr', result + '_ii')
        return b.sub(result + 'i', result + '_ir', result + '_ri')

    def update_diag(result, diag, lr, li, ar, ai):
        # diag - Re(l conj(a))
        b.mul(result + '_rr', lr, ar)
        b.mul(result + '_ii', li, ai)
        b.sub(result + '_u', diag, result + '_rr')
        return b.sub(result, result + '_u', result + '_ii')

    def update_off(result, ar, ai, lr, li, cr, ci):
        # a - l conj(c)
        b.mul(result + '_rr', lr, cr)
        b.mul(result + '_ii', li, ci)
        b.mul(result + '_ir', li, cr)
        b.mul(result + '_ri', lr, ci)
        b.sub(result + '_ur', ar, result + '_rr')
        b.sub(result + 'r', result + '_ur', result + '_ii')
        b.sub(result + '_ui', ai, result + '_ir')
        return b.add(result + 'i', result + '_ui', result + '_ri')

    # level 0
    square('q10', 'B10r', 'B10i')
    b.mul('z10', 'q10', 'r0')
    b.sub('a1_11', 'A1', 'z10')
    scale('l10', 'B10r', 'B10i', 'r0')
    scale('l20', 'B20r', 'B20i', 'r0')
    scale('l30', 'B30r', 'B30i', 'r0')
    conj_product('c21', 'B20r', 'B20i', 'B10r', 'B10i')
    scale('k21', 'c21r', 'c21i', 'r0')
    b.sub('a1_21r', 'B21r', 'k21r')
    b.sub('a1_21i', 'B21i', 'k21i')
    update_diag('a1_22', 'A2', 'l20r', 'l20i', 'B20r', 'B20i')
    update_diag('a1_33', 'A3', 'l30r', 'l30i', 'B30r', 'B30i')
    update_off('a1_31', 'B31r', 'B31i', 'l30r', 'l30i', 'B10r', 'B10i')
    update_off('a1_32', 'B32r', 'B32i', 'l30r', 'l30i', 'B20r', 'B20i')
    b.op('r1', 'rcp', 'a1_11')

    # level 1
    square('q21', 'a1_21r', 'a1_21i')
    b.mul('z21', 'q21', 'r1')
    b.sub('a2_22', 'a1_22', 'z21')
    scale('l21', 'a1_21r', 'a1_21i', 'r1')
    scale('l31', 'a1_31r', 'a1_31i', 'r1')
    conj_product('c32', 'a1_31r', 'a1_31i', 'a1_21r', 'a1_21i')
    scale('k32', 'c32r', 'c32i', 'r1')
    b.sub('a2_32r', 'a1_32r', 'k32r')
    b.sub('a2_32i', 'a1_32i', 'k32i')
    update_diag('a2_33', 'a1_33', 'l31r', 'l31i', 'a1_31r', 'a1_31i')
    b.op('r2', 'rcp', 'a2_22')

    # level 2
    square('q32', 'a2_32r', 'a2_32i')
    b.mul('z32', 'q32', 'r2')
    b.sub('a3_33', 'a2_33', 'z32')
    scale('l32', 'a2_32r', 'a2_32i', 'r2')
    b.op('r3', 'rcp', 'a3_33')

    # inverse diagonal: s(k,r) is entry k of the inverse of the leading r x r block. The newest
    # reciprocal pivot is always the last factor, to start the last reciprocals early.
    b.mul('h02', 'A1', 'r0')
    b.mul('s02', 'h02', 'r1')
    b.mul('p12', 'r1', 'r2')
    b.mul('s13', 'a1_22', 'p12')
    b.mul('h24', 'a2_33', 'r2')
    b.mul('s24', 'h24', 'r3')

    # M(2,0) = l21 l10 - l20, then s(0,3) = s(0,2) + |M(2,0)|^2 r2
    b.mul('w20_rr', 'l21r', 'l10r')
    b.mul('w20_ii', 'l21i', 'l10i')
    b.mul('w20_ri', 'l21r', 'l10i')
    b.mul('w20_ir', 'l21i', 'l10r')
    b.sub('x20_r', 'w20_rr', 'w20_ii')
    b.sub('M20r', 'x20_r', 'l20r')
    b.add('x20_i', 'w20_ri', 'w20_ir')
    b.sub('M20i', 'x20_i', 'l20i')
    b.mul('q20_r', 'M20r', 'M20r')
    b.mul('q20_i', 'M20i', 'M20i')
    b.add('q20', 'q20_r', 'q20_i')
    b.mul('z20', 'q20', 'r2')
    b.add('s03', 's02', 'z20')

    # s(1,4) from the determinant of the level-1 block on rows 2 and 3
    b.mul('y23_d', 'a1_22', 'a1_33')
    b.mul('y23_r', 'a1_32r', 'a1_32r')
    b.mul('y23_i', 'a1_32i', 'a1_32i')
    b.sub('e23', 'y23_d', 'y23_r')
    b.sub('det23', 'e23', 'y23_i')
    b.mul('h14', 'det23', 'p12')
    b.mul('s14', 'h14', 'r3')

    # M(3,0) = l31 l10 - l30 - l32 M(2,0), then s(0,4) = s(0,3) + |M(3,0)|^2 r3
    b.mul('w30_rr', 'l31r', 'l10r')
    b.mul('w30_ii', 'l31i', 'l10i')
    b.mul('w30_ri', 'l31r', 'l10i')
    b.mul('w30_ir', 'l31i', 'l10r')
    b.mul('w32_rr', 'l32r', 'M20r')
    b.mul('w32_ii', 'l32i', 'M20i')
    b.mul('w32_ri', 'l32r', 'M20i')
    b.mul('w32_ir', 'l32i', 'M20r')
    b.sub('x30_r', 'w30_rr', 'w30_ii')
    b.sub('y30_r', 'x30_r', 'l30r')
    b.sub('z30_r', 'y30_r', 'w32_rr')
    b.add('M30r', 'z30_r', 'w32_ii')
    b.add('x30_i', 'w30_ri', 'w30_ir')
    b.sub('y30_i', 'x30_i', 'l30i')
    b.sub('z30_i', 'y30_i', 'w32_ri')
    b.sub('M30i', 'z30_i', 'w32_ir')
    b.mul('q30_r', 'M30r', 'M30r')
    b.mul('q30_i', 'M30i', 'M30i')
    b.add('q30', 'q30_r', 'q30_i')
    b.mul('z30', 'q30', 'r3')
    b.add('s04', 's03', 'z30')

    # layers that need the inverse diagonal
    for name in ['s02', 's03', 's13', 's04', 's14', 's24']:
        b.op('i' + name[1:], 'rcp', name)

    # codes of the full set
    b.op('fc1', 'codem1', 'i02')
    b.op('fc2', 'codem1', 'a1_11')
    b.op('fc3', 'codem1', 'i03')
    b.op('fc4', 'codem1', 'i13')
    b.op('fc5', 'codem1', 'a2_22')
    b.op('fc6', 'codem1', 'i04')
    b.op('fc7', 'codem1', 'i14')
    b.op('fc8', 'codem1', 'i24')
    b.op('fc9', 'codem1', 'a3_33')
    return b.ops


GRAPH = build_graph()

# layer order of out_code
CODES = []
for _q in range(6):
    CODES += ['pc1_%d' % _q, 'pc2_%d' % _q, 'pc3_%d' % _q]
CODES += ['fc%d' % _k for _k in range(10)]


def evaluate(gram, products=None):
    """All values of the graph for one sample. products maps a product's name to a function that
    makes it in place of rf.fmul, to model a faulty multiplier."""
    values = input_values(gram)
    for result, kind, operands in GRAPH:
        x = [values.get(name, name) for name in operands]
        if products and result in products:
            values[result] = products[result](x[0], x[1])
        elif kind == 'cvt':
            values[result] = rf.from_int(x[0] + (256 if x[1] else 0), 8)
        elif kind == 'rcp':
            values[result] = rf.recip(x[0])
        elif kind == 'rcpi':
            values[result] = rf.recip(rf.from_int(x[0] + 256, 8))
        elif kind == 'mul':
            values[result] = rf.fmul(x[0], x[1])
        elif kind == 'add':
            values[result] = rf.fadd(x[0], x[1])
        elif kind == 'sub':
            values[result] = rf.fsub(x[0], x[1])
        elif kind == 'det':
            values[result] = x[0] * x[1] - x[2] * x[2] - x[3] * x[3]
        elif kind == 'num':
            values[result] = rf.from_int(max(0, x[0] + (x[1] << 8)), 16)
        elif kind == 'code':
            values[result] = rf.code(x[0])
        elif kind == 'codem1':
            values[result] = rf.code_minus_one(x[0])
        elif kind == 'icode':
            values[result] = rf.int_code(x[0], 8)
        else:
            raise ValueError(kind)
    return values


def solve(gram, products=None):
    """The 28 SINR codes of one sample, in layer order."""
    values = evaluate(gram, products)
    return [values[name] for name in CODES]
