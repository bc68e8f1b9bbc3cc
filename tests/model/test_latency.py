from model.gather_schedule import SYMBOL_LIMIT, over_limit, row_name, rows_of_table


def test_every_ru_within_the_symbol_limit():
    late = [f"{row_name(row)} at {row['latency']}" for row in over_limit(rows_of_table())]
    assert not late, f"over {SYMBOL_LIMIT} cycles: {', '.join(late)}"
