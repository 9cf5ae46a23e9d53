"""Scan flop swap on the OpenDB netlist."""
import re

import odb

FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)")


def swap_flops(block):
    """Replace every DFFHQN by the SDFH of the same drive and threshold.

    SE goes to the scan_en port. Each SI is tied to its own flop's QN until
    the chains are stitched after placement: the pin then has a driver and
    the tie adds no wire, only a short path that shift mode holds easily.
    Returns the number of flops swapped.
    """
    db = block.getDataBase()
    scan_enable = block.findBTerm("scan_en")
    if scan_enable is None or scan_enable.getNet() is None:
        raise RuntimeError("scan swap: port scan_en is missing or drives nothing")
    enable_net = scan_enable.getNet()

    flops = [inst for inst in block.getInsts() if FLOP.fullmatch(inst.getMaster().getName())]
    for inst in flops:
        drive, vt = FLOP.fullmatch(inst.getMaster().getName()).groups()
        scan_master = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{vt}")
        if scan_master is None:
            raise RuntimeError(f"scan swap: no SDFHx{drive} in threshold {vt}")

        # odb cannot swap masters whose pin lists differ, so the flop is rebuilt
        name = inst.getName()
        nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
        if nets.get("QN") is None:
            nets["QN"] = odb.dbNet_create(block, f"{name}_scan_qn")
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, scan_master, name)
        for pin in ("CLK", "D", "QN"):
            if nets.get(pin) is not None:
                scan_flop.findITerm(pin).connect(nets[pin])
        scan_flop.findITerm("SE").connect(enable_net)
        scan_flop.findITerm("SI").connect(nets["QN"])
    return len(flops)
