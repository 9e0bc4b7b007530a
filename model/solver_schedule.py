"""Modulo schedule of the solver graph on its shared units.

Every operation of one sample gets an issue time T (in active cycles from the start of the sample) and a
unit. A unit serves one operation per slot T mod FRAME, so the samples that are in flight, one per
frame, share it. There are two schedules: 11 slots for CYCLES 11 to 15 (rtl/rae_solver_frame11.sv) and
16 slots for CYCLES 16 (rtl/rae_solver_frame16.sv). The printout is what the RTL implements; run
`python3 model/solver_schedule.py [emit|search] [11|16]`.
"""

import sys

import rae_solver_model as sm

# Units and tie-breaking seed of the list scheduler (picked by `solver_schedule.py search`) per frame.
# At 16 slots the pair products run on the last two multipliers in integer mode and the pair unit only
# forms the determinants and numerators.
SETTINGS = {
    11: {'units': {'mul': 9, 'add': 5, 'cvt': 2, 'rcp': 2, 'code': 2, 'icode': 1, 'pair': 2},
         'seed': 76, 'shared_pairs': False},
    16: {'units': {'mul': 7, 'add': 3, 'cvt': 1, 'rcp': 2, 'code': 2, 'icode': 1, 'pair': 1},
         'seed': 910, 'shared_pairs': True},
}
NOISE = 12

FRAME = 11
UNITS = SETTINGS[FRAME]['units']
SEED = SETTINGS[FRAME]['seed']
SHARED_PAIRS = SETTINGS[FRAME]['shared_pairs']


def use(frame):
    """Select the schedule of one frame length for everything below."""
    global FRAME, UNITS, SEED, SHARED_PAIRS
    FRAME = frame
    UNITS = SETTINGS[frame]['units']
    SEED = SETTINGS[frame]['seed']
    SHARED_PAIRS = SETTINGS[frame]['shared_pairs']


KIND_UNIT = {'mul': 'mul', 'add': 'add', 'sub': 'add', 'cvt': 'cvt', 'rcp': 'rcp', 'rcpi': 'rcp',
             'code': 'code', 'codem1': 'code', 'icode': 'icode'}
LATENCY = {'mul': 3, 'add': 3, 'cvt': 2, 'rcp': 6, 'code': 2, 'icode': 1}
COMMUTATIVE = {'mul', 'add', 'sub'}

# The pair unit runs a fixed sequence: products at T, T+1, T+2, numerators at T+4, conversions at T+5
# and T+6, so pn0 is readable from T+6 and pn1 from T+7. Unit u takes pairs 3u, 3u+1, 3u+2 at T = 0, 3, 6.
PAIR_START = [0, 3, 6]

# With shared pairs, pair q issues g00*g11 at T = 2q and im^2 at 2q + 1 on multiplier MULS - 2 and
# re^2 at 2q on multiplier MULS - 1. The pair unit subtracts at 2q + 3 and 2q + 4, forms the numerators
# at 2q + 5 and 2q + 6 and converts them, so pn0 is readable at 2q + 7 and pn1 at 2q + 8.
PAIR_PRODUCTS = [('dp', -2, 0), ('di', -2, 1), ('dr', -1, 0)]


def width(name):
    return 8 if name.startswith(('pc', 'fc')) else 33


def is_pair(name):
    return name[:2] in ('pc', 'pn', 'pr', 'ps')


def schedule(seed=None):
    graph = [op for op in sm.GRAPH if op[1] not in ('det', 'num')]
    inputs = set(sm.input_names())
    ready = {}
    issue = {}
    unit_of = {}
    table = {cls: [[None] * FRAME for _ in range(n)] for cls, n in UNITS.items()}
    sources = {cls: [[set(), set()] for _ in range(n)] for cls, n in UNITS.items()}
    order = {}

    for q in range(6):
        if SHARED_PAIRS:
            start = 2 * q
            for prefix, unit, offset in PAIR_PRODUCTS:
                name = '%s_%d' % (prefix, q)
                table['mul'][UNITS['mul'] + unit][start + offset] = name
                issue[name] = start + offset
                ready[name] = start + offset + LATENCY['mul']
                unit_of[name] = ('mul', UNITS['mul'] + unit, False)
            table['pair'][0][start] = 'det_%d' % q
            issue['det_%d' % q] = start
            unit_of['det_%d' % q] = ('pair', 0, False)
        else:
            unit = q // 3
            start = PAIR_START[q % 3]
            for k in range(3):
                table['pair'][unit][start + k] = 'det_%d' % q
            issue['det_%d' % q] = start
            unit_of['det_%d' % q] = ('pair', unit, False)
        ready['pn0_%d' % q] = start + (7 if SHARED_PAIRS else 6)
        ready['pn1_%d' % q] = start + (8 if SHARED_PAIRS else 7)

    # longest path to the end, used as priority
    consumers = {}
    for result, kind, operands in graph:
        for name in operands:
            consumers.setdefault(name, []).append(result)
    height = {}
    for result, kind, operands in reversed(graph):
        lat = LATENCY[KIND_UNIT[kind]]
        height[result] = lat + max([height[c] for c in consumers.get(result, [])], default=0)
    if seed is not None:
        import random
        rng = random.Random(seed)
        for name in height:
            height[name] += rng.uniform(0, NOISE)

    # cycle by cycle list scheduling: the full set first, then the pairs in the slots that are left,
    # and at each cycle the ready operations with the longest path to the end go first
    for phase in (False, True):
        pending = [op for op in graph if is_pair(op[0]) == phase]
        t = 0
        while pending:
            candidates = []
            for op in pending:
                result, kind, operands = op
                names = [n for n in operands if isinstance(n, str)]
                if all(n in inputs or n in ready for n in names):
                    earliest = max([ready[n] for n in names if n in ready], default=0)
                    if earliest <= t:
                        candidates.append((-height[result], result, op))
            candidates.sort()
            for _, result, op in candidates:
                kind = op[1]
                cls = KIND_UNIT[kind]
                names = [n for n in op[2] if isinstance(n, str)]
                if any(n in inputs for n in names) and t > FRAME - 1:
                    raise RuntimeError('no slot for %s within the input frame' % result)
                best = None
                for u in range(UNITS[cls]):
                    if table[cls][u][t % FRAME] is not None:
                        continue
                    orders = [names]
                    if kind in COMMUTATIVE and len(names) == 2:
                        orders.append([names[1], names[0]])
                    for swap, ordered in enumerate(orders):
                        cost = sum(1 for port, n in enumerate(ordered) if n not in sources[cls][u][port])
                        key = (cost, u, swap)
                        if best is None or key < best[0]:
                            best = (key, u, swap, ordered)
                if best is None:
                    continue
                _, u, swap, ordered = best
                table[cls][u][t % FRAME] = result
                for port, n in enumerate(ordered):
                    sources[cls][u][port].add(n)
                issue[result] = t
                unit_of[result] = (cls, u, bool(swap))
                order[result] = ordered
                ready[result] = t + LATENCY[cls]
                pending.remove(op)
            t += 1

    # conversions read only the inputs, so they move as late as their first reader allows
    movable = [op for op in graph if op[1] in ('cvt', 'icode')]
    first_read = {}
    for result, kind, operands in graph:
        for n in operands:
            if isinstance(n, str) and n in issue:
                first_read[n] = min(first_read.get(n, 10 ** 6), issue[result])
    for n in sm.CODES:
        first_read.setdefault(n, 10 ** 6)
    movable.sort(key=lambda op: -min(first_read[op[0]], FRAME))
    for result, kind, operands in movable:
        cls = KIND_UNIT[kind]
        cls_unit = unit_of[result][1]
        table[cls][cls_unit][issue[result] % FRAME] = None
        latest = min(first_read[result] - LATENCY[cls], FRAME - 1)
        for t in range(latest, issue[result] - 1, -1):
            free = [u for u in range(UNITS[cls]) if table[cls][u][t % FRAME] is None]
            if free:
                table[cls][free[0]][t % FRAME] = result
                issue[result] = t
                ready[result] = t + LATENCY[cls]
                unit_of[result] = (cls, free[0], False)
                break

    # last read of every value
    last = {}
    for result, kind, operands in graph:
        for n in operands:
            if isinstance(n, str):
                last[n] = max(last.get(n, -1), issue[result])
    out_time = max(ready[n] for n in sm.CODES)
    for n in sm.CODES:
        last[n] = max(last.get(n, -1), out_time)
    return graph, issue, unit_of, order, ready, last, out_time, table, sources


class Plan:
    """Schedule plus register allocation.

    A result stays on its unit's output register until the unit's next result arrives. A value read
    later than that moves to a hold register of the unit, loaded in the last cycle of the output window.
    Hold registers of one unit are shared by values whose modulo lifetimes do not meet. A value that
    lives longer than a frame gets a dedicated hold register and a chain of copies, all loaded in the
    same slot, one frame apart.
    """

    def __init__(self, seed=None):
        if seed is None:
            seed = SEED
        (self.graph, self.issue, self.unit_of, self.order, self.ready, self.last, self.out_time,
         self.table, self.sources) = schedule(seed)
        self.inputs = set(sm.input_names())
        self.kinds = {op[0]: op[1] for op in self.graph}
        # the pair products go to the multipliers' integer output, so they leave the float output alone
        self.producer = dict((name, u[:2]) for name, u in self.unit_of.items() if name in self.kinds)
        for q in range(6):
            self.producer['pn0_%d' % q] = ('pair', 0 if SHARED_PAIRS else q // 3)
            self.producer['pn1_%d' % q] = ('pair', 0 if SHARED_PAIRS else q // 3)
        self.allocate()

    def allocate(self):
        results = {}
        for name, unit in self.producer.items():
            results.setdefault(unit, []).append(name)
        self.window_end = {}
        for unit, names in results.items():
            slots = sorted(self.ready[n] % FRAME for n in names)
            for n in names:
                w = self.ready[n] % FRAME
                later = [x for x in slots if x > w]
                following = later[0] if later else slots[0] + FRAME
                self.window_end[n] = self.ready[n] + (following - w) - 1
        self.hold = {}
        self.copies = {}
        self.hold_start = {}
        self.banks = {}
        for unit in sorted(results):
            bank = []
            names = [n for n in results[unit] if self.last.get(n, -1) > self.window_end[n]]
            names.sort(key=lambda n: (-(self.last[n] - self.window_end[n]), n))
            for n in names:
                start = self.window_end[n] + 1
                span = self.last[n] - start + 1
                self.hold_start[n] = start
                self.copies[n] = (self.last[n] - start) // FRAME
                busy = set(range(FRAME)) if span >= FRAME else {(start + k) % FRAME for k in range(span)}
                for index, used in enumerate(bank):
                    if not used & busy:
                        used |= busy
                        self.hold[n] = index
                        break
                else:
                    bank.append(set(busy))
                    self.hold[n] = len(bank) - 1
            self.banks[unit] = len(bank)

    def unit_name(self, unit):
        return '%s%d' % unit

    def source(self, name, t):
        """Register that holds value `name` at cycle t."""
        if name in self.inputs:
            assert t < FRAME, (name, t)
            return 'in:' + name
        if t <= self.window_end[name]:
            return 'out:' + self.unit_name(self.producer[name])
        k = (t - self.hold_start[name]) // FRAME
        if k == 0:
            return 'hold:%s.%d' % (self.unit_name(self.producer[name]), self.hold[name])
        return 'copy:%s.%d' % (name, k)

    def flops(self):
        hold = sum(self.banks[u] * (8 if u[0] in ('code', 'icode') else 33) for u in self.banks)
        copy = sum(k * width(n) for n, k in self.copies.items())
        return hold, copy

    def mux_inputs(self):
        total = 0
        ports = {}
        for name, (cls, u, _) in self.unit_of.items():
            if name not in self.order:
                continue
            for port, operand in enumerate(self.order[name]):
                ports.setdefault((cls, u, port), set()).add(self.source(operand, self.issue[name]))
        for key, srcs in ports.items():
            total += len(srcs) * (33 if key[0] != 'icode' else 25)
        return total, ports


def search(trials=400):
    results = []
    for seed in range(trials):
        try:
            plan = Plan(seed)
        except RuntimeError:
            continue
        hold, copy = plan.flops()
        mux, _ = plan.mux_inputs()
        results.append((plan.out_time // FRAME, hold + copy + mux // 3, plan.out_time, seed))
    results.sort()
    return results[:10]


def input_expr(name, width):
    """RTL expression of a captured input, zero-extended to width bits."""
    if name.startswith('fd'):
        expr, bits = 'fd_q[%s]' % name[2:], 25
    elif name.startswith('fre'):
        expr, bits = 'fre_q[%s]' % name[3:], 26
    elif name.startswith('fim'):
        expr, bits = 'fim_q[%s]' % name[3:], 26
    else:
        field, q = name.split('_')
        expr, bits = '%s_q[%s]' % (field, q), 24
    if width > bits:
        return "{%d'd0, %s}" % (width - bits, expr)
    return expr


def port_expr(name, width):
    """RTL expression of an input port field, as the input register will capture it."""
    if name.startswith('fd'):
        k = int(name[2:])
        expr, bits = 'full_diag[%d:%d]' % (25 * k + 24, 25 * k), 25
    else:
        field, q = name.split('_')
        port = {'g00': 'pair_g00', 'g11': 'pair_g11'}[field]
        expr, bits = '%s[%d:%d]' % (port, 24 * int(q) + 23, 24 * int(q)), 24
    if width > bits:
        return "{%d'd0, %s}" % (width - bits, expr)
    return expr


def emit_early(plan, out):
    """Integer reciprocal inputs one slot ahead (16 slots), read on slot counter copies 16 and 17."""
    out.write('  // Integer reciprocal inputs of the next slot, which the reciprocals normalise a cycle early. At\n'
              '  // a frame end the next slot is 0 and its inputs are the next values of the input registers.\n')
    for u in range(UNITS['rcp']):
        target = 'rcp_g_next[%d]' % u
        ops = [(slot, name) for slot, name in enumerate(plan.table['rcp'][u])
               if name and plan.kinds[name] == 'rcpi']
        out.write('  always_comb begin\n    if (frame_end) begin\n')
        first = [name for slot, name in ops if slot == 0]
        if first:
            operand = plan.order[first[0]][0]
            out.write('      %s = in_valid ? %s : %s;  // %s\n'
                      % (target, port_expr(operand, 25), input_expr(operand, 25), describe(plan, first[0])))
        else:
            out.write("      %s = 25'd0;\n" % target)
        out.write('    end else begin\n      case (g_slot_copy[%d].copy)\n' % (16 + u))
        for slot, name in ops:
            if slot == 0:
                continue
            operand = plan.order[name][0]
            out.write('        %-8s %s = %s;  // %s\n'
                      % ("4'd%d:" % (slot - 1), target, input_expr(operand, 25), describe(plan, name)))
        out.write("        %-8s %s = 25'd0;\n      endcase\n    end\n  end\n\n" % ('default:', target))


def source_expr(src, width=33):
    kind, what = src.split(':')
    if kind == 'in':
        return input_expr(what, width)
    if kind == 'out':
        cls, index = what.rstrip('0123456789'), what[len(what.rstrip('0123456789')):]
        if cls == 'icode':
            return 'icode_y'
        return '%s_y[%s]' % (cls, index)
    if kind == 'hold':
        unit, index = what.split('.')
        return '%s_hold%s' % (unit, index)
    value, index = what.split('.')
    return '%s_copy%s' % (value, index)


def describe(plan, name):
    kind = plan.kinds[name]
    x = plan.order[name]
    text = {
        'mul': '%s = %s * %s',
        'add': '%s = %s + %s',
        'sub': '%s = %s - %s',
        'rcp': '%s = 1 / %s',
        'rcpi': '%s = 1 / (1 + %s)',
        'cvt': '%s = float(%s)',
        'code': '%s = code(%s)',
        'codem1': '%s = code(%s - 1)',
        'icode': '%s = code(%s)',
    }[kind]
    operands = [o for o in sm_operands(plan, name)]
    if kind == 'cvt' and operands[1]:
        return '%s = float(%s) + 1' % (name, operands[0])
    return text % tuple([name] + operands[:text.count('%s') - 1])


def sm_operands(plan, name):
    for result, kind, operands in plan.graph:
        if result == name:
            return list(operands)
    raise KeyError(name)


def pair_product(name):
    """Operands of an integer pair product on a multiplier, and its description."""
    prefix, q = name.split('_')
    x, y = {'dp': ('g00_', 'g11_'), 'di': ('im_', 'im_'), 'dr': ('re_', 're_')}[prefix]
    return [x + q, y + q], '%s = %s%s * %s%s (integer)' % (name, x, q, y, q)


def emit(out=sys.stdout):
    """Tables of the RTL: operand selection per unit, hold and copy registers, output."""
    plan = Plan()
    fields = {
        'mul': ('{mul_go[%d], mul_int[%d], mul_a[%d], mul_b[%d]}' if SHARED_PAIRS
                else '{mul_go[%d], mul_a[%d], mul_b[%d]}'),
        'add': '{add_go[%d], add_neg_a[%d], add_neg_b[%d], add_a[%d], add_b[%d]}',
        'cvt': '{cvt_go[%d], cvt_plus[%d], cvt_x[%d]}',
        'rcp': '{rcp_go[%d], rcp_int[%d], rcp_x[%d], rcp_g[%d]}',
        'code': '{code_go[%d], code_m1[%d], code_a[%d]}',
        'icode': '{icode_go, icode_x}',
    }
    idle = {
        'mul': "{1'b0, 1'b0, 33'd0, 33'd0}" if SHARED_PAIRS else "{1'b0, 33'd0, 33'd0}",
        'add': "{1'b0, 1'b0, 1'b0, 33'd0, 33'd0}",
        'cvt': "{1'b0, 1'b0, 26'd0}",
        'rcp': "{1'b0, 1'b0, 33'd0, 25'd0}",
        'code': "{1'b0, 1'b0, 33'd0}",
        'icode': "{1'b0, 25'd0}",
    }
    # At 16 slots every unit's case reads a slot counter copy of its own, g_slot_copy[k] in table order.
    table_index = 0
    for cls in ['cvt', 'icode', 'rcp', 'mul', 'add', 'code']:
        if cls == 'rcp' and FRAME == 16:
            emit_early(plan, out)
        for u in range(UNITS[cls]):
            target = fields[cls] % tuple([u] * fields[cls].count('%d'))
            out.write('  // %s %d\n' % ({'mul': 'multiplier', 'add': 'adder', 'cvt': 'converter',
                                        'rcp': 'reciprocal', 'code': 'code', 'icode': 'Gram code'}[cls], u)
                      if cls != 'icode' else '  // Gram entry codes\n')
            selector = 'g_slot_copy[%d].copy' % table_index if FRAME == 16 else 'slot'
            table_index += 1
            out.write('  always_comb begin\n    case (%s)\n' % selector)
            for slot in range(FRAME):
                name = plan.table[cls][u][slot]
                if not name:
                    continue
                label = "4'd%d:" % slot
                if name not in plan.kinds:
                    operands, text = pair_product(name)
                    value = "{1'b1, 1'b1, %s, %s}" % (input_expr(operands[0], 33), input_expr(operands[1], 33))
                    out.write('      %-8s %s = %s;  // %s\n' % (label, target, value, text))
                    continue
                kind = plan.kinds[name]
                t = plan.issue[name]
                srcs = [plan.source(x, t) for x in plan.order[name] if isinstance(x, str)]
                if cls == 'mul' and SHARED_PAIRS:
                    value = "{1'b1, 1'b0, %s, %s}" % (source_expr(srcs[0]), source_expr(srcs[1]))
                elif cls == 'mul':
                    value = "{1'b1, %s, %s}" % (source_expr(srcs[0]), source_expr(srcs[1]))
                elif cls == 'add':
                    swapped = plan.unit_of[name][2]
                    if kind == 'add':
                        negs = ('0', '0')
                    elif swapped:
                        negs = ('1', '0')
                    else:
                        negs = ('0', '1')
                    value = "{1'b1, 1'b%s, 1'b%s, %s, %s}" % (negs[0], negs[1], source_expr(srcs[0]),
                                                              source_expr(srcs[1]))
                elif cls == 'cvt':
                    plus = sm_operands(plan, name)[1]
                    value = "{1'b1, 1'b%d, %s}" % (plus, source_expr(srcs[0], 26))
                elif cls == 'rcp':
                    if kind == 'rcpi':
                        value = "{1'b1, 1'b1, 33'd0, %s}" % source_expr(srcs[0], 25)
                    else:
                        value = "{1'b1, 1'b0, %s, 25'd0}" % source_expr(srcs[0])
                elif cls == 'code':
                    value = "{1'b1, 1'b%d, %s}" % (kind == 'codem1', source_expr(srcs[0]))
                else:
                    value = "{1'b1, %s}" % source_expr(srcs[0], 25)
                out.write('      %-8s %s = %s;  // %s\n' % (label, target, value, describe(plan, name)))
            out.write('      %-8s %s = %s;\n' % ('default:', target, idle[cls]))
            out.write('    endcase\n  end\n\n')

    # hold and copy registers, grouped by the slots in which they load
    loads = {}
    for name, index in plan.hold.items():
        unit = plan.producer[name]
        loads.setdefault((unit, index), []).append(name)
    groups = {}
    decls = []
    for (unit, index) in sorted(loads):
        names = sorted(loads[(unit, index)], key=lambda n: (plan.hold_start[n] - 1) % FRAME)
        reg = '%s%d_hold%d' % (unit[0], unit[1], index)
        width_bits = 8 if unit[0] in ('code', 'icode') else 33
        slots = tuple(sorted({(plan.hold_start[n] - 1) % FRAME for n in names}))
        decls.append((width_bits, reg, ', '.join(names)))
        groups.setdefault(slots, []).append((reg, source_expr('out:%s%d' % unit)))
    for name in sorted(plan.copies, key=lambda n: (plan.producer[n], n)):
        unit = plan.producer[name]
        prev = '%s%d_hold%d' % (unit[0], unit[1], plan.hold[name])
        slot = (plan.hold_start[name] - 1) % FRAME
        for k in range(1, plan.copies[name] + 1):
            reg = '%s_copy%d' % (name, k)
            decls.append((width(name), reg, ''))
            groups.setdefault((slot,), []).append((reg, prev))
            prev = reg
    out.write('  // hold and copy registers\n')
    for width_bits, reg, comment in decls:
        if comment:
            out.write('  logic [%d:0] %s;  // %s\n' % (width_bits - 1, reg, comment))
        else:
            out.write('  logic [%d:0] %s;\n' % (width_bits - 1, reg))
    out.write('\n')
    order = sorted(groups, key=lambda x: (len(x), x))
    for slots in order:
        clock = 'load_clk_' + '_'.join(str(x) for x in slots)
        out.write('  logic %s;\n' % clock)
    out.write('\n')
    # hold and copy registers carry data only, so they have no reset
    for slots in order:
        suffix = '_'.join(str(x) for x in slots)
        clock = 'load_clk_' + suffix
        enable = ' | '.join('at[%d]' % x for x in slots)
        out.write('  rae_clock_gate u_%s (\n    .clk     (clk),\n    .en      (%s),\n'
                  '    .scan_en (scan_en),\n    .gclk    (%s)\n  );\n\n'
                  % (clock.replace('_clk', '_gate'), enable, clock))
        regs = groups[slots]
        out.write('  always_ff @(posedge %s) begin\n' % clock)
        pad = max(len(reg) for reg, _ in regs)
        for reg, src in regs:
            out.write('    %s <= %s;\n' % (reg.ljust(pad), src))
        out.write('  end\n\n')
    out.write('\n  // output\n')
    for layer, name in enumerate(sm.CODES):
        out.write("  assign out_code[%d +: 8] = %s;  // %s\n"
                  % (8 * layer, source_expr(plan.source(name, plan.out_time)), name))
    out.write('  // out at T = %d\n' % plan.out_time)


def report(out=sys.stdout):
    plan = Plan()
    out.write('output at T = %d (frame %d, slot %d)\n'
              % (plan.out_time, plan.out_time // FRAME, plan.out_time % FRAME))
    hold, copy = plan.flops()
    mux, ports = plan.mux_inputs()
    out.write('hold register bits %d, copy bits %d, operand mux input bits %d\n' % (hold, copy, mux))
    out.write('hold banks %s\n' % ', '.join('%s%d: %d' % (u[0], u[1], n) for u, n in sorted(plan.banks.items())))
    out.write('\nunit tables (slot: result = kind operands [sources], issue T, ready)\n')
    for cls in UNITS:
        if cls == 'pair':
            continue
        for u in range(UNITS[cls]):
            used = sum(1 for x in plan.table[cls][u] if x)
            out.write('%s%d (%d slots)\n' % (cls, u, used))
            for slot in range(FRAME):
                r = plan.table[cls][u][slot]
                if r and r not in plan.kinds:
                    out.write('  %2d: %s\n' % (slot, pair_product(r)[1]))
                elif r:
                    srcs = [plan.source(x, plan.issue[r]) if isinstance(x, str) else str(x)
                            for x in plan.order[r]]
                    out.write('  %2d: %-8s = %-6s %-20s [%s] T=%d R=%d\n'
                              % (slot, r, plan.kinds[r], ' '.join(str(x) for x in plan.order[r]),
                                 ', '.join(srcs), plan.issue[r], plan.ready[r]))
    out.write('\nheld values (name, unit, ready, window end, hold, load slot, copies, last read)\n')
    for n in sorted(plan.hold, key=lambda n: (plan.producer[n], plan.hold[n], plan.ready[n])):
        out.write('  %-8s %-6s R=%3d end=%3d hold %d load@%2d copies %d last %d\n'
                  % (n, plan.unit_name(plan.producer[n]), plan.ready[n], plan.window_end[n], plan.hold[n],
                     (plan.hold_start[n] - 1) % FRAME, plan.copies[n], plan.last[n]))
    out.write('\ncodes at the output\n')
    for n in sm.CODES:
        out.write('  %-6s %s\n' % (n, plan.source(n, plan.out_time)))


if __name__ == '__main__':
    words = sys.argv[1:]
    frames = [int(w) for w in words if w.isdigit()]
    use(frames[0] if frames else 11)
    if 'emit' in words:
        emit()
    elif 'search' in words:
        for row in search():
            print(row)
    else:
        report()
