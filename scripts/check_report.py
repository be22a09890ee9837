# Check report

class CheckReport:
    """Lines of a check as printed, the failures among them, and the verdict."""

    def __init__(self, name):
        self.name = name
        self.lines = []
        self.failures = []

    def report(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def fail(self, text):
        self.report(f'FAIL  {text}')
        self.failures.append(text)

    # Write the report with its verdict and return the exit code
    def finish(self, path):
        self.report(f'{self.name}: ' + ('FAIL' if self.failures else 'PASS'))
        with open(path, 'w') as handle:
            handle.write('\n'.join(self.lines) + '\n')
        return 1 if self.failures else 0
