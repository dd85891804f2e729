# ============================================================
#  bench.py   Driver for the channel model scenarios
# ============================================================

from model import codes
from model.channel import MASK_ALL, Channel, Inputs


def write_inputs(slot, data, mask=MASK_ALL, data_flips=(), ecc_flips=()):
    ecc = codes.fabric_ecc(data)
    for bit in data_flips:
        data ^= 1 << bit
    for bit in ecc_flips:
        ecc ^= 1 << bit
    return Inputs(wr_valid=1, wr_slot=slot, wr_data=data, wr_ecc=ecc, wr_mask=mask)


def dram_cycles(burst, data_flips=(), check_flips=()):
    checks = codes.link_checks(burst)
    for bit in data_flips:
        burst ^= 1 << bit
    for lane, r in check_flips:
        checks[lane] ^= 1 << r
    return [codes.phy_word(data, dmi) for data, dmi in codes.burst_to_dfi(burst, checks)]


def tx_burst(first, second):
    (data0, dmi0), (data1, dmi1) = codes.phy_fields(first), codes.phy_fields(second)
    burst, checks = codes.dfi_to_burst([(data0, dmi0), (data1, dmi1)])
    return burst, checks, dmi1


class Bench:

    def __init__(self, **options):
        self.channel = Channel(**options)
        self.trace = []

    @property
    def cycle(self):
        return self.channel.cycle

    @property
    def ports(self):
        return self.channel.outputs

    def step(self, inputs=None, rst_n=1, clear=()):
        outputs = self.channel.step(inputs, rst_n, clear)
        self.trace.append(outputs)
        return outputs

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def idle_until(self, cycle):
        while self.cycle < cycle:
            self.step()

    def reset(self, cycles=4, quiet=False):
        for _ in range(cycles):
            self.step(rst_n=0)
        while not self.ports.wr_ready:
            self.step()
        if quiet:
            while not self.ports.rdcmd_ready:
                self.step()

    def write(self, slot, data, mask=MASK_ALL, **flips):
        assert self.ports.wr_ready
        cycle = self.cycle
        self.step(write_inputs(slot, data, mask, **flips))
        return cycle

    def issue(self, slot):
        assert self.ports.issue_ready
        cycle = self.cycle
        self.step(Inputs(issue_valid=1, issue_slot=slot))
        return cycle

    def notice(self, slot, merge=True):
        assert self.ports.rdcmd_ready
        cycle = self.cycle
        self.step(Inputs(rdcmd_valid=1, rdcmd_merge=int(merge), rdcmd_slot=slot))
        return cycle

    def dram_read(self, burst, **flips):
        cycle = self.cycle
        for word in dram_cycles(burst, **flips):
            self.step(Inputs(phy_rx_data=word, phy_rx_valid=1))
        return cycle

    def tx_cycles(self):
        return [cycle for cycle, outputs in enumerate(self.trace) if outputs.phy_tx_en]

    def tx_at(self, cycle):
        return tx_burst(self.trace[cycle].phy_tx_data, self.trace[cycle + 1].phy_tx_data)

    def cycles_where(self, field):
        return [cycle for cycle, outputs in enumerate(self.trace) if getattr(outputs, field)]

    def events(self, name=None):
        return [event for event in self.channel.events if name is None or event[1] == name]
