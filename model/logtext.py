import random

THREADS = (
    ["io-worker-%d" % i for i in range(6)]
    + ["http-exec-%d" % i for i in range(8)]
    + ["scheduler-1", "compactor-0", "replica-sync"]
)
VOLUMES = ["vol0", "vol1", "vol2", "vol3"]
METHODS = ["GET", "GET", "GET", "PUT", "HEAD", "DELETE"]
ROUTES = ["/v1/objects/%d", "/v1/objects/%d/meta", "/v1/buckets/logs-%d/list", "/v1/objects/%d/range"]
STATUS_CODES = [200, 200, 200, 200, 200, 204, 206, 304, 404, 503]
DEVICES = ["nvme0n1", "nvme1n1", "nvme2n1", "nvme3n1"]


class LogWriter:
    # most fields repeat from recent lines, so the text is copy-heavy

    def __init__(self, seed, request_share=0.44, warn_share=0.06):
        self.random = random.Random(seed)
        self.millis = 33_418_000 + self.random.randrange(3_600_000)
        self.request_share = request_share
        self.warn_share = warn_share
        self.recent_requests = [self._request_id() for _ in range(4)]
        self.recent_keys = [self._key() for _ in range(6)]
        self.segment = self.random.randrange(40, 900)

    def _request_id(self):
        return "%08x" % self.random.getrandbits(32)

    def _key(self):
        r = self.random
        return "/%s/data/part-%05d/seg-%04d" % (r.choice(VOLUMES), r.randrange(20), r.randrange(64))

    def _stamp(self, level, thread, component):
        self.millis += self.random.choice([0, 0, 1, 1, 2, 3, 5, 8, 13, 21, 40])
        ms = self.millis % 1000
        seconds = self.millis // 1000
        return "%02d:%02d:%02d.%03d %-5s [%s] %s - " % (
            (seconds // 3600) % 24, (seconds // 60) % 60, seconds % 60, ms, level, thread, component)

    def _pick_request(self):
        r = self.random
        if r.random() < 0.3:
            self.recent_requests = self.recent_requests[1:] + [self._request_id()]
        return r.choice(self.recent_requests[-3:])

    def _pick_key(self):
        r = self.random
        if r.random() < 0.15:
            self.recent_keys = self.recent_keys[1:] + [self._key()]
        return r.choice(self.recent_keys)

    def request_line(self):
        r = self.random
        route = r.choice(ROUTES) % r.randrange(1000, 1100)
        return self._stamp("INFO", r.choice(THREADS[6:14]), "api.RequestLog") + (
            "%s %s status=%d req=%s latency=%d.%02dms\n" % (
                r.choice(METHODS), route, r.choice(STATUS_CODES), self._pick_request(),
                r.randrange(1, 9), r.randrange(100)))

    def warn_line(self):
        r = self.random
        if r.random() < 0.5:
            body = "slow write dev=%s latency=%dms queue=%d\n" % (
                r.choice(DEVICES), r.randrange(100, 400), r.randrange(4, 32))
            return self._stamp("WARN", r.choice(THREADS[:6]), "storage.disk.DiskMonitor") + body
        body = "retry key=%s req=%s attempt=%d\n" % (self._pick_key(), self._pick_request(), r.randrange(2, 4))
        return self._stamp("WARN", r.choice(THREADS[:6]), "storage.cache.BlockCache") + body

    def other_line(self):
        r = self.random
        choice = r.random()
        if choice < 0.55:
            return self._stamp("DEBUG", r.choice(THREADS[:6]), "storage.cache.BlockCache") + (
                "read key=%s bytes=%d hit=%s req=%s took=%dms\n" % (
                    self._pick_key(), r.choice([4096, 4096, 8192, 512]), r.choice(["true", "true", "false"]),
                    self._pick_request(), r.randrange(0, 20)))
        if choice < 0.8:
            return self._stamp("DEBUG", r.choice(THREADS[:6]), "storage.cache.BlockCache") + (
                "evict key=%s age=%dms size=%d\n" % (self._pick_key(), r.randrange(1000, 90000), 4096))
        if choice < 0.93:
            self.segment += r.randrange(0, 2)
            return self._stamp("INFO", "compactor-0", "storage.compact.Compactor") + (
                "merge level=%d inputs=%d output=part-%05d rows=%d\n" % (
                    r.randrange(3), r.randrange(2, 6), self.segment, r.randrange(10000, 30000)))
        return self._stamp("INFO", "replica-sync", "cluster.ReplicaSync") + (
            "ack peer=node-%d lag=%d offset=%d\n" % (r.randrange(1, 4), r.randrange(0, 12), self.millis * 3))

    def line(self):
        value = self.random.random()
        if value < self.warn_share:
            return self.warn_line()
        if value < self.warn_share + self.request_share:
            return self.request_line()
        return self.other_line()


def log_blocks(seed, count, size=4096, required=(b"status=", b"WARN")):
    # blocks are cut at exactly `size` bytes, and a line of a missing literal is
    # forced near the end of a block so that every block holds each one
    writer = LogWriter(seed)
    carry = b""
    blocks = []
    forced = {b"status=": writer.request_line, b"WARN": writer.warn_line}
    for _ in range(count):
        text = bytearray(carry)
        while len(text) < size:
            missing = [x for x in required if x not in text]
            if missing and len(text) > size - 600:
                text += forced[missing[0]]().encode()
            else:
                text += writer.line().encode()
        blocks.append(bytes(text[:size]))
        carry = bytes(text[size:])
    return blocks
