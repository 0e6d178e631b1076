import json

# FAILING ENDPOINT CLASSES
HEADER = "corner\tmode\tcheck\tclass\tslack_ps\tstartpoint\tendpoint"
ROWS = ["SS\tfunc\tsetup\tsolver\t-3.0\tu_solver.a/QN\tu_solver.b/D",
        "SS\tfunc\tsetup\tsolver\t-7.5\tu_solver.c/QN\tu_solver.d/D",
        "SS\tfunc\tsetup\tgate_enable\t-21.5\tlandmark_valid\tu_config.u_active_gate.u_icg/ENA",
        "SS\tfunc\tsetup\ttotal\t3\t-\t-",
        "SS\tfunc\thold\ttotal\t0\t-\t-"]
DONE = "FAILING ENDPOINTS DONE: 5 rows"


def classes(run_check, folder, lines):
    report = folder / "func.tsv"
    report.write_text("\n".join(lines) + "\n")
    return run_check("endpoint_classes.py", report)


def test_classes_are_counted(run_check, tmp_path):
    status, output = classes(run_check, tmp_path, ["read x.lib", HEADER] + ROWS + [DONE])
    assert status == 0
    assert "func\tSS\tsetup\tgate_enable\t1\t1\t-21.5" in output
    assert "func\tSS\tsetup\tsolver\t2\t2\t-7.5" in output
    assert "func\tSS\thold\tnone\t0\t0\t-" in output


def test_unfinished_report_fails(run_check, tmp_path):
    status, output = classes(run_check, tmp_path, [HEADER] + ROWS)
    assert status != 0


def test_unparsed_row_fails(run_check, tmp_path):
    status, output = classes(run_check, tmp_path, [HEADER] + ROWS[:1] + ["SS func setup"] + ROWS[1:] + [DONE])
    assert status != 0


def test_count_against_total_fails(run_check, tmp_path):
    status, output = classes(run_check, tmp_path, [HEADER] + ROWS[1:] + [DONE])
    assert status != 0


# GRADE DESIGN
DESIGN = {"clocks": [{"port": "clk_core", "period_ns": 0.714, "target_ns": 0.714},
                     {"port": "clk_cfg", "period_ns": 5.0, "target_ns": 5.0}],
          "bench": {"plusargs": ["+test=workload", "+test=backpressure +seed=1", "+test=registers"]}}


def grade_design(run_check, folder, *arguments):
    path = folder / "design.json"
    path.write_text(json.dumps(DESIGN))
    status, output = run_check("grade_design.py", "--design", path, "--period-ps", "666", *arguments)
    return status, json.loads(path.read_text())


def test_grade_takes_period_and_id(run_check, tmp_path):
    status, design = grade_design(run_check, tmp_path, "--id", "52574504", "--id-tests", "all")
    assert status == 0
    assert design["clocks"][0] == {"port": "clk_core", "period_ns": 0.666, "target_ns": 0.666}
    assert design["clocks"][1]["period_ns"] == 5.0
    assert design["bench"]["plusargs"] == ["+test=workload +id=52574504", "+test=backpressure +seed=1 +id=52574504",
                                           "+test=registers +id=52574504"]


def test_grade_id_on_named_tests_only(run_check, tmp_path):
    status, design = grade_design(run_check, tmp_path, "--id", "52574504", "--id-tests", "registers")
    assert status == 0
    assert design["bench"]["plusargs"][:2] == DESIGN["bench"]["plusargs"][:2]


def test_grade_refuses_bad_id_and_unknown_test(run_check, tmp_path):
    status, design = grade_design(run_check, tmp_path, "--id", "5257450", "--id-tests", "all")
    assert status != 0
    assert design == DESIGN
    status, design = grade_design(run_check, tmp_path, "--id", "52574504", "--id-tests", "rotations")
    assert status != 0
