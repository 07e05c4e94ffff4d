from dataclasses import dataclass

from brx_pkg import clamp, sat16
from dispatcher import sign_extend16


@dataclass
class Record:
    delay: int = 0
    doppler: int = 0
    rate: int = 0
    power: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFFFF,
                   sign_extend16(word >> 16),
                   sign_extend16(word >> 32),
                   word >> 48 & 0xFFFF)

    def pack(self):
        return ((self.delay & 0xFFFF)
                | (self.doppler & 0xFFFF) << 16
                | (self.rate & 0xFFFF) << 32
                | (self.power & 0xFFFF) << 48)


@dataclass
class Gains:
    delay: int = 0
    doppler: int = 0
    rate: int = 0
    power: int = 0


def update_record(record, measurement, gains):
    return Record(
        delay=clamp(record.delay + ((gains.delay * measurement.timing) >> 12), 0, 65535),
        doppler=sat16(record.doppler + ((gains.doppler * measurement.freq) >> 12)),
        rate=sat16(record.rate + ((gains.rate * measurement.freq) >> 12)),
        power=clamp(record.power + ((gains.power * (measurement.power - record.power)) >> 12), 0, 65535),
    )
