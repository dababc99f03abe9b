from dataclasses import dataclass, field, replace

WORDS = 64


def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass(frozen=True)
class Settings:
    front_class_mask: int = 0          # 256 bits, bit c enables class c
    rear_class_mask: int = 0
    front_conf_min: int = 0
    rear_conf_min: int = 0
    front_area_min: int = 0
    rear_area_min: int = 0
    skew_min: int = 0
    skew_nom: int = 0
    skew_max: int = 0
    match_dist: int = 0
    front_weight: int = 0
    rear_weight: int = 0
    pair_min: int = 0
    front_only_min: int = 0
    rear_only_min: int = 0
    front_only_en: int = 0
    rear_only_en: int = 0
    valve_delay: int = 0
    margin: int = 0

    @classmethod
    def from_words(cls, words):
        words = list(words) + [0] * (WORDS - len(words))
        front_mask = 0
        rear_mask = 0
        for i in range(8):
            front_mask |= (words[i] & 0xFFFFFFFF) << (32 * i)
            rear_mask |= (words[8 + i] & 0xFFFFFFFF) << (32 * i)

        return cls(
            front_class_mask=front_mask,
            rear_class_mask=rear_mask,
            front_conf_min=_field(words[16], 0, 8),
            rear_conf_min=_field(words[16], 8, 8),
            front_area_min=_field(words[17], 0, 14),
            rear_area_min=_field(words[17], 16, 14),
            skew_min=_field(words[18], 0, 8),
            skew_nom=_field(words[18], 8, 8),
            skew_max=_field(words[18], 16, 8),
            match_dist=_field(words[19], 0, 12),
            front_weight=_field(words[20], 0, 8),
            rear_weight=_field(words[20], 8, 8),
            pair_min=_field(words[21], 0, 17),
            front_only_min=_field(words[22], 0, 8),
            rear_only_min=_field(words[22], 8, 8),
            front_only_en=_field(words[22], 16, 1),
            rear_only_en=_field(words[22], 17, 1),
            valve_delay=_field(words[23], 0, 8),
            margin=_field(words[23], 8, 8),
        )

    def to_words(self):
        words = [0] * WORDS
        for i in range(8):
            words[i] = (self.front_class_mask >> (32 * i)) & 0xFFFFFFFF
            words[8 + i] = (self.rear_class_mask >> (32 * i)) & 0xFFFFFFFF
        words[16] = (self.front_conf_min & 0xFF) | ((self.rear_conf_min & 0xFF) << 8)
        words[17] = (self.front_area_min & 0x3FFF) | ((self.rear_area_min & 0x3FFF) << 16)
        words[18] = (self.skew_min & 0xFF) | ((self.skew_nom & 0xFF) << 8) | ((self.skew_max & 0xFF) << 16)
        words[19] = self.match_dist & 0xFFF
        words[20] = (self.front_weight & 0xFF) | ((self.rear_weight & 0xFF) << 8)
        words[21] = self.pair_min & 0x1FFFF
        words[22] = (self.front_only_min & 0xFF) | ((self.rear_only_min & 0xFF) << 8) \
            | ((self.front_only_en & 1) << 16) | ((self.rear_only_en & 1) << 17)
        words[23] = (self.valve_delay & 0xFF) | ((self.margin & 0xFF) << 8)
        return words

    def with_(self, **changes):
        return replace(self, **changes)

    def valve_delay_min(self):
        return max(self.skew_max, 1) - self.skew_min + 5

    def check_legal(self):
        problems = []
        if not self.skew_min <= self.skew_nom <= self.skew_max <= 255:
            problems.append("skew order")
        if self.skew_max - self.skew_min > 48:
            problems.append("skew spread over 48")
        if self.valve_delay not in (0, 1) and self.valve_delay < self.valve_delay_min():
            problems.append("valve delay below its minimum")
        if self.pair_min > 130050:
            problems.append("PAIR_MIN range")
        return problems


def class_mask(classes):
    mask = 0
    for code in classes:
        mask |= 1 << code
    return mask
