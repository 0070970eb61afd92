IDENTIFICATION = 0x0D4D0001
WRITE = 0
READ = 1
COMMIT = 2
RESERVED = 3
TOP = 5


class ConfigDecoder:
    """Packet decoding of the configuration stream at the top."""

    def __init__(self, partitions):
        # partitions[target] has write(address, data), read(address) -> (error, data, mask), commit()
        self.partitions = partitions
        self.errors = 0
        self.pending = None

    def reset(self):
        self.errors = 0
        self.pending = None

    def count_error(self):
        self.errors = min(self.errors + 1, 255)

    def word(self, value):
        """Returns a list of expected responses (error, data, mask) for this word."""
        if not (value >> 31) & 1:
            if self.pending is not None:
                target, address = self.pending
                self.pending = None
                if target < 5:
                    self.partitions[target].write(address, value & 0x7FFFFFFF)
                else:
                    self.count_error()
                return []
            self.count_error()
            return []
        if self.pending is not None:
            self.pending = None
            self.count_error()
        opcode = (value >> 29) & 3
        target = (value >> 26) & 7
        address = value & 0xFFFF
        if opcode == WRITE:
            self.pending = (target, address)
            return []
        if opcode == COMMIT:
            for partition in self.partitions[:5]:
                partition.commit()
            return []
        if opcode == RESERVED:
            self.count_error()
            return []
        if target < 5:
            return [self.partitions[target].read(address)]
        if target == TOP:
            if address == 0:
                return [(0, IDENTIFICATION, 0x7FFFFFFF)]
            if address == 1:
                value = self.errors
                self.errors = 0
                return [(0, value, 0x7FFFFFFF)]
            return [(1, 0, 0x7FFFFFFF)]
        return [(1, 0, 0x7FFFFFFF)]


def header(opcode, target, address):
    return (1 << 31) | (opcode << 29) | (target << 26) | (address & 0xFFFF)
