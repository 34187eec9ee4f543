# Readable listing of what the model expects

from .memory import MUST, NEVER


def _values(values):
    return f"{next(iter(values)):02x}" if len(values) == 1 else "{" + "|".join(f"{value:02x}" for value in sorted(values)) + "}"


def _bytes(sets, limit=32):
    text = " ".join(_values(values) for values in sets[:limit])
    return text + (" ..." if len(sets) > limit else "")


def _status(item):
    status = item.effective if hasattr(item, "effective") else item.status
    return {MUST: "required", NEVER: "never"}.get(status, "optional")


def describe(model):
    """Every expectation of a model run, one per line."""
    out = []
    for epoch in model.epochs:
        state = ("RESET", "READY", "ERROR")[epoch.final_state]
        out.append(f"{epoch.label()}: first PSN 0x{epoch.first_psn:06x}, ends in {state}"
                   + (", outcome open" if epoch.degraded else ""))
        for record in epoch.records + [read for read in epoch.reads if read.duplicate]:
            where = ", ".join(f"0x{access.address:07x}" for access in record.writes + record.reads)
            if record.kind == "atomic" and record.address is not None:
                where = f"0x{record.address:07x}"
            elif record.replay_of is not None:
                where = "the saved word"
            out.append(f"  {record.label()} {_status(record)}" + (f" at {where}" if where else ""))
            if record.nak is not None:
                codes = "/".join(f"0x{code:02x}" for code in sorted(record.nak.codes))
                out.append(f"    NAK {codes} {_status(record.nak)}")
            if record.payload is not None and record.nak is None:
                out.append(f"    returns {_bytes(record.payload)}")
        for nak in epoch.sequence_naks:
            out.append(f"  sequence NAK PSN 0x{nak.psn:06x} {_status(nak)}")
        for fork in epoch.forks:
            codes = "/".join(f"0x{code:02x}" for code in sorted(fork.codes))
            out.append(f"  PSN 0x{fork.record.psn:06x} may instead fail with NAK {codes}")
        for duplicate in epoch.duplicates:
            out.append(f"  duplicate WRITE PSN 0x{duplicate.psn:06x} to be acknowledged again, {_status(duplicate)}")
    for kind, items in (("completion", model.completions), ("event", model.events)):
        for item in items:
            words = " ".join(f"{word:08x}" for word in item.words)
            out.append(f"{kind} {item.label} [{words}] {_status(item)}")
    final = model.memory.final_map()
    touched = sorted(final)
    start = 0
    while start < len(touched):
        stop = start
        while stop + 1 < len(touched) and touched[stop + 1] == touched[stop] + 1:
            stop += 1
        sets = [final[address] for address in touched[start:stop + 1]]
        out.append(f"SDRAM 0x{touched[start]:07x} ({stop - start + 1} bytes): {_bytes(sets, 16)}")
        start = stop + 1
    return "\n".join(out) + "\n"
