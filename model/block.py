from imm_float import RESET_REGISTERS, TPM_DIAGONAL, TPM_OFF_DIAGONAL, Config

BLOCK_ID = 0x494D4D01

ADDRESSES = {
    "scan_interval": 0x010,
    "q_cv": 0x050, "q_ct": 0x054, "q_turn": 0x058, "q_ca": 0x05C,
    "r_range": 0x060, "r_azimuth": 0x064, "r_rate": 0x068,
    "gate_cv": 0x070, "gate_ct": 0x074, "gate_ca": 0x078,
    "pivot_min": 0x07C, "likelihood_floor": 0x080, "mode_floor": 0x084,
    "track_cmd": 0x0A0,
    "init_x": 0x0A4, "init_y": 0x0A8, "init_vx": 0x0AC, "init_vy": 0x0B0,
    "init_pos_var": 0x0B4, "init_vel_var": 0x0B8, "init_turn_var": 0x0BC, "init_acc_var": 0x0C0,
    "init_tag": 0x0C4,
}
ID, STATUS, COMMIT, GENERATION = 0x000, 0x004, 0x008, 0x00C


def tpm_address(source, destination):
    return 0x020 + 4 * (3 * source + destination)


def working_reset():
    words = {ADDRESSES[name]: value for name, value in RESET_REGISTERS.items()}
    words[ADDRESSES["track_cmd"]] = 0
    words[ADDRESSES["init_tag"]] = 0
    for i in range(3):
        for j in range(3):
            words[tpm_address(i, j)] = TPM_DIAGONAL if i == j else TPM_OFF_DIAGONAL
    return words


def config_from(words):
    config = Config()
    for name, address in ADDRESSES.items():
        if name == "init_tag":
            config.set("init_tag", words[address] & 15)
        elif name != "track_cmd":
            config.set(name, words[address])
    config.set("tpm", [[words[tpm_address(i, j)] for j in range(3)] for i in range(3)])
    return config


class Block:
    """The block as seen at its ports when steps are run one after the other.

    A commit is applied before the next detection in step order, or during an idle
    step. The cases wait for all beats before a commit wherever a buffered detection
    could otherwise be taken ahead of it.
    """

    def __init__(self, tracker):
        self.tracker = tracker
        self.working = working_reset()
        self.pending = None
        self.generation = 0
        self.core_config = Config()
        self.core_generation = 0
        self.core_ready = False
        self.records = 0

    # APB SIDE

    def apb_write(self, address, data):
        """Returns True when the write is refused."""
        address &= 0xFFC
        if address == COMMIT:
            if not data & 1:
                return False
            if self.pending is not None:
                return True
            self.generation = (self.generation + 1) & 255
            command = self.working[ADDRESSES["track_cmd"]] if data & 2 else None
            self.pending = (dict(self.working), self.generation, command)
            return False
        if address in self.working:
            if address == ADDRESSES["track_cmd"]:
                data &= 0x11F
            elif address == ADDRESSES["init_tag"]:
                data &= 0xF
            self.working[address] = data & 0xFFFFFFFF
            return False
        return True

    def apb_read(self, address):
        """Returns (data, refused)."""
        address &= 0xFFC
        if address == ID:
            return BLOCK_ID, False
        if address == STATUS:
            return int(self.pending is not None) | int(self.core_ready) << 2 | self.generation << 8, False
        if address == GENERATION:
            return self.generation, False
        if address == COMMIT:
            return 0, False
        if address in self.working:
            return self.working[address], False
        return 0, True

    # CORE SIDE

    def apply_pending(self):
        if self.pending is None:
            return
        words, generation, command = self.pending
        self.pending = None
        self.core_config = config_from(words)
        self.core_generation = generation
        self.core_ready = True
        if command is not None:
            track = command & 31
            if command & 0x100:
                self.tracker.release(track)
            else:
                self.tracker.initialise(track, self.core_config)

    def detection(self, word):
        """Returns the three beats and the update cycles of the record of this word."""
        self.apply_pending()
        if not self.core_ready:
            raise RuntimeError("detection offered before the first commit")
        beats, cycles = self.tracker.beats(word, self.core_config, self.core_generation)
        self.records += 1
        return beats, cycles

    def core_reset(self):
        self.pending = None
        self.core_config = Config()
        self.core_generation = 0
        self.core_ready = False
        self.tracker.reset()

    def apb_reset(self):
        self.working = working_reset()
        self.pending = None
        self.generation = 0
