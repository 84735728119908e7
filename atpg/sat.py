from pysat.solvers import Solver

import procedures
from model import INPUT, CONST0, CONST1, CONSTX, BUF, NOT, AND, OR, NAND, NOR, XOR, XNOR

SOLVER = "g4"
SUPPORT_LIMIT = 40000
WIDE_LIMIT = 1024
TRUE = "true"
FALSE = "false"


class Encoder:
    """Dual-rail CNF of the capture frame: each node has a literal for "is 1" and one for "is 0"."""

    def __init__(self, solver):
        self.solver = solver
        self.count = 0

    def variable(self):
        self.count += 1
        return self.count

    def negate(self, literal):
        if literal is TRUE:
            return FALSE
        if literal is FALSE:
            return TRUE
        return -literal

    def conjunction(self, literals):
        items = []
        for literal in literals:
            if literal is FALSE:
                return FALSE
            if literal is not TRUE:
                items.append(literal)
        items = list(dict.fromkeys(items))
        if not items:
            return TRUE
        if len(items) == 1:
            return items[0]
        output = self.variable()
        for item in items:
            self.solver.add_clause([-output, item])
        self.solver.add_clause([output] + [-item for item in items])
        return output

    def disjunction(self, literals):
        return self.negate(self.conjunction([self.negate(literal) for literal in literals]))

    def gate(self, kind, rails):
        if kind == BUF:
            return rails[0]
        if kind == NOT:
            return rails[0][1], rails[0][0]
        if kind in (AND, NAND):
            one = self.conjunction([rail[0] for rail in rails])
            zero = self.disjunction([rail[1] for rail in rails])
            return (one, zero) if kind == AND else (zero, one)
        if kind in (OR, NOR):
            one = self.disjunction([rail[0] for rail in rails])
            zero = self.conjunction([rail[1] for rail in rails])
            return (one, zero) if kind == OR else (zero, one)
        if kind in (XOR, XNOR):
            one, zero = rails[0]
            for other_one, other_zero in rails[1:]:
                new_one = self.disjunction([self.conjunction([one, other_zero]), self.conjunction([zero, other_one])])
                new_zero = self.disjunction([self.conjunction([one, other_one]), self.conjunction([zero, other_zero])])
                one, zero = new_one, new_zero
            return (one, zero) if kind == XOR else (zero, one)
        raise ValueError(f"kind {kind}")


class Generator:
    def __init__(self, model, engine, conflicts):
        self.model = model
        self.engine = engine
        self.kinds = model.builder.kinds
        self.fanins = model.builder.fanins
        circuit = engine.circuit
        self.fanout_start = circuit.fanout_start.tolist()
        self.fanout = circuit.fanout.tolist()
        self.level = circuit.level.tolist()
        self.conflicts = conflicts
        self.observe_normal = set(int(node) for node in engine.observe_cells) | set(engine.scan_out_nodes)
        masked = [node for port, node in model.output_nodes.items() if port not in procedures.SCAN_OUT]
        self.transparent = {
            "masked_outputs": (set(masked), set()),
            "macro_pins": (set(model.macro_inputs), set(model.macro_outputs)),
            "tck_domain": (set(model.tck_inputs), set(model.tck_states)),
        }
        self.ports = {}
        for (port, frame), node in model.input_nodes.items():
            self.ports[node] = (port, frame)
        self.state_cell = {node: index for index, node in enumerate(engine.state_nodes.tolist())}
        fixed = dict(procedures.CAPTURE_HELD)
        fixed.update(procedures.CAPTURE_FIXED)
        self.fixed = fixed

    def cone(self, sites):
        seen = set(sites)
        stack = list(sites)
        while stack:
            node = stack.pop()
            for index in range(self.fanout_start[node], self.fanout_start[node + 1]):
                user = self.fanout[index]
                if user not in seen:
                    seen.add(user)
                    stack.append(user)
        return seen

    def support(self, nodes):
        seen = set(nodes)
        stack = list(nodes)
        while stack:
            node = stack.pop()
            for item in self.fanins[node]:
                if item not in seen:
                    seen.add(item)
                    stack.append(item)
        return seen

    def solve(self, fault, extra=(), limit_observe=None):
        """SAT for a test of one fault. extra names transparent structures. Returns
        ("sat", assignment), ("unsat", None), ("limit", None) or ("unobservable", None)."""
        observe = set(self.observe_normal)
        free = set()
        open_tap = "tck_domain" in extra
        for name in extra:
            points, sources = self.transparent[name]
            observe |= points
            free |= sources
        sites = fault.sites
        forward = self.cone(sites)
        targets = [node for node in forward if node in observe]
        if not targets:
            return "unobservable", None
        restricted = False
        if limit_observe and len(targets) > limit_observe:
            targets = sorted(targets, key=lambda node: (self.level[node], node))[:limit_observe]
            restricted = True
        needed = self.support(targets)
        while limit_observe and len(needed) > SUPPORT_LIMIT and len(targets) > 1:
            # a wide cone, such as a clock or reset tree's: try the nearest observation points
            targets = sorted(targets, key=lambda node: (self.level[node], node))[:max(1, len(targets) // 4)]
            restricted = True
            needed = self.support(targets)
        if len(needed) > SUPPORT_LIMIT and limit_observe:
            return "limit", None
        faulty_nodes = forward & needed
        solver = Solver(name=SOLVER)
        encoder = Encoder(solver)
        good = {}
        port_literal = {}
        pulse = None
        site_set = set(sites)
        stuck = (TRUE, FALSE) if fault.stuck else (FALSE, TRUE)
        for node in sorted(needed):
            kind = self.kinds[node]
            if kind == INPUT:
                if node in self.state_cell:
                    variable = encoder.variable()
                    good[node] = (variable, -variable)
                    continue
                port, frame = self.ports[node]
                if port in procedures.CLOCKS:
                    if frame != "B":
                        good[node] = (FALSE, TRUE)
                        continue
                    if pulse is None:
                        pulse = encoder.variable()
                    literal = pulse if port == "core_clk" else -pulse
                    good[node] = (literal, -literal)
                    continue
                if port in self.fixed and not (open_tap and port in procedures.TAP_PORTS):
                    good[node] = (TRUE, FALSE) if self.fixed[port] else (FALSE, TRUE)
                    continue
                if port not in port_literal:
                    port_literal[port] = encoder.variable()
                literal = port_literal[port]
                good[node] = (literal, -literal)
            elif kind == CONST0:
                good[node] = (FALSE, TRUE)
            elif kind == CONST1:
                good[node] = (TRUE, FALSE)
            elif kind == CONSTX:
                if node in free:
                    variable = encoder.variable()
                    good[node] = (variable, -variable)
                else:
                    good[node] = (FALSE, FALSE)
            else:
                good[node] = encoder.gate(kind, [good[item] for item in self.fanins[node]])
        faulty = {}
        for node in sorted(faulty_nodes):
            if node in site_set:
                faulty[node] = stuck
                continue
            kind = self.kinds[node]
            if kind in (INPUT, CONST0, CONST1, CONSTX):
                faulty[node] = good[node]
                continue
            rails = [faulty.get(item, good[item]) for item in self.fanins[node]]
            faulty[node] = encoder.gate(kind, rails)
        differences = []
        for node in targets:
            good_one, good_zero = good[node]
            faulty_one, faulty_zero = faulty.get(node, good[node])
            differences.append(encoder.disjunction([encoder.conjunction([good_one, faulty_zero]),
                                                    encoder.conjunction([good_zero, faulty_one])]))
        differences = [item for item in differences if item is not FALSE]
        if any(item is TRUE for item in differences):
            differences = []
            solver.delete()
            return self._trivial(fault, port_literal, pulse, good)
        if not differences:
            solver.delete()
            return ("limit" if restricted else "unsat"), None
        solver.add_clause(differences)
        solver.conf_budget(self.conflicts)
        result = solver.solve_limited()
        if result is None:
            solver.delete()
            return "limit", None
        if result is False:
            solver.delete()
            return ("limit" if restricted else "unsat"), None
        model = set(literal for literal in solver.get_model() if literal > 0)
        solver.delete()
        assignment = {"state": {}, "ports": {}, "pulse": None}
        for node, index in self.state_cell.items():
            if node in good and isinstance(good[node][0], int):
                assignment["state"][index] = int(good[node][0] in model)
        for port, literal in port_literal.items():
            assignment["ports"][port] = int(literal in model)
        if pulse is not None:
            assignment["pulse"] = int(pulse in model)
        return "sat", assignment

    def _trivial(self, fault, port_literal, pulse, good):
        return "sat", {"state": {}, "ports": {}, "pulse": None}

    def excitable(self, fault):
        """Whether the site's good value can differ from the stuck value. The TAP's pins are
        left free, since the TAP is tested through them, so "tied" rests on the scan pins only."""
        support = self.support(fault.sites)
        solver = Solver(name=SOLVER)
        encoder = Encoder(solver)
        good = {}
        for node in sorted(support):
            kind = self.kinds[node]
            if kind == INPUT:
                port_frame = self.ports.get(node)
                if port_frame and port_frame[0] in self.fixed and port_frame[0] not in procedures.TAP_PORTS:
                    good[node] = (TRUE, FALSE) if self.fixed[port_frame[0]] else (FALSE, TRUE)
                elif port_frame and port_frame[0] in procedures.CLOCKS and port_frame[1] != "B":
                    good[node] = (FALSE, TRUE)
                else:
                    variable = encoder.variable()
                    good[node] = (variable, -variable)
            elif kind == CONST0:
                good[node] = (FALSE, TRUE)
            elif kind == CONST1:
                good[node] = (TRUE, FALSE)
            elif kind == CONSTX:
                # any value an unknown source could take, so that "tied" holds for all of them
                variable = encoder.variable()
                good[node] = (variable, -variable)
            else:
                good[node] = encoder.gate(kind, [good[item] for item in self.fanins[node]])
        wanted = [good[node][1] if fault.stuck else good[node][0] for node in fault.sites]
        wanted = [item for item in wanted if item is not FALSE]
        if any(item is TRUE for item in wanted):
            solver.delete()
            return True
        if not wanted:
            solver.delete()
            return False
        solver.add_clause(wanted)
        solver.conf_budget(self.conflicts)
        result = solver.solve_limited()
        solver.delete()
        return result

    def classify(self, fault):
        """Class of a fault that has no test in the capture frame, with the kind of proof."""
        excitable = self.excitable(fault)
        if excitable is False:
            return "UD", "tied"
        result, _ = self.solve(fault, extra=tuple(self.transparent), limit_observe=WIDE_LIMIT)
        if result == "limit":
            return "AB", "limit"
        if result == "sat":
            return "AU", self.structure(fault)
        if excitable is None:
            return "AB", "limit"
        if result == "unobservable":
            return "UD", "unobservable"
        return "UD", "redundant"

    def structure(self, fault):
        names = list(self.transparent)
        for size in (1, 2):
            for first in range(len(names)):
                chosen = tuple(names[first:first + size])
                if len(chosen) < size:
                    continue
                result, _ = self.solve(fault, extra=chosen, limit_observe=WIDE_LIMIT)
                if result == "sat":
                    return "+".join(chosen)
        chosen = (names[0], names[2])
        if self.solve(fault, extra=chosen, limit_observe=WIDE_LIMIT)[0] == "sat":
            return "+".join(chosen)
        return "+".join(names)
